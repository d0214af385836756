###############################################################################
# config.mk  OpenROAD-flow-scripts settings for the C0 derivative
###############################################################################

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_DIR    := $(PROJECT_DIR)/flow
C0_DIR      := $(FLOW_DIR)/c0

export DESIGN_NAME     = fortore_hmm
export DESIGN_NICKNAME = fortore_hmm
export PLATFORM        = asap7

#==============================================================================
# Sources and constraints
#==============================================================================
# The patched RTL of B0 (and any C0 patch), copied by the Makefile.
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/build/c0/src/rtl/*.v))
export SDC_FILE       = $(PROJECT_DIR)/constraints/fortore_hmm_flow.sdc

# Hooks read the constraints again once the clock tree exists.
export FLOW_SDC_FILE  = $(SDC_FILE)

export KEY_BANK_MACRO    = fakeram_256x64
export RESULT_BANK_MACRO = fakeram7_256x32

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(KEY_BANK_MACRO).lef \
                         $(PLATFORM_DIR)/lef/$(RESULT_BANK_MACRO).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(KEY_BANK_MACRO).lib \
                         $(PLATFORM_DIR)/lib/NLDM/$(RESULT_BANK_MACRO).lib

#==============================================================================
# Libraries and corners
#==============================================================================
# LVT comes first, so it carries the flops, ties and fill. RVT is loaded only
# so that the port driver named in the constraints resolves; the Makefile
# bars its cells. Synthesis maps at the slow corner.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

#==============================================================================
# Routing layers
#==============================================================================
# The tree is routed on M6 and M7, whose wires have 60% of the resistance of
# M4 and M5 (platform RC), to keep its leaf nets under the 60 ps clock-pin
# slew limit at TT.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M6
export MAX_ROUTING_LAYER     = M7
export POWER_STRAP_LAYERS    = M8 M9

#==============================================================================
# Synthesis
#==============================================================================
# The stock adder map is slow at 800 MHz on this kit, so adders are left to
# ABC, which maps once with its delay script (synth's own pass is skipped).
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 1250
export SYNTH_HIERARCHICAL     = 0

#==============================================================================
# Floorplan
#==============================================================================
# The die is the largest 1.6:1 rectangle of whole rows within the area goal;
# the starting utilization follows from it.
export DIE_AREA_MAX   = 23800
export OUTLINE_ASPECT = 1.6
export DIE_MARGIN     = 2.16

export PRE_FLOORPLAN_TCL  = $(C0_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# Channels of 6 um carry the 214 bank pins of a way on M3, M5 and M7. The
# rows stand 38 um from the west core edge, which leaves the hash the wider
# flank. Halos of 1.08 um above and below the rows give the band four more
# rows of cells than the 2 um of A0.
export BANK_CHANNEL         = 6.0
export BANK_ROW_WEST        = 38.0
export MACRO_PLACE_HALO     = 2.0 1.08
export MACRO_ROWS_HALO_X    = 2.0
export MACRO_ROWS_HALO_Y    = 1.08
export MACRO_PLACEMENT_TCL  = $(C0_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/macro_keepout.tcl

export TAPCELL_TCL   = $(FLOW_DIR)/tapcell.tcl
export ROW_MIN_WIDTH = 14.0

export PDN_TCL = $(FLOW_DIR)/pdn.tcl

#==============================================================================
# Placement
#==============================================================================
# At placement the cells take about 45% of the rows left beside and between
# the bank rows, and about 60% with the site of padding on each side.
export PLACE_DENSITY                      = 0.65
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

# Ports keep A0's order and positions, from the table that
# scripts/pin_order.tcl wrote from A0's routed block.
export PRE_IO_PLACEMENT_TCL = $(C0_DIR)/pins.tcl
export C0_PIN_ORDER         = $(C0_DIR)/pin_order.tsv
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(C0_DIR)/port_registers.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/place_repair.tcl

# Slew and load are repaired 20% inside their limits: with no margin the
# routed block missed the slew limit on 79 pins (run r08). Hold is repaired
# 10 ps past zero after the tree and 15 ps in the repair stage
# (route_layers.tcl); 20 ps after the tree called for more than 7,000
# buffers and stopped in A0 (RSZ-0060).
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT    = 100
export SLEW_MARGIN        = 20
export CAP_MARGIN         = 20

#==============================================================================
# Clock tree
#==============================================================================
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_setup.tcl
export POST_CTS_TCL           = $(C0_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# The tree is built at the slow corner, the first of CORNERS. Register sinks
# are clustered by at most 12 within 20 um (the builder's default is 50 um).
# The gated trees of the stash slots are H-trees whose last level still spans
# about 34 x 13 um, which the M6 and M7 routing above has to carry.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -sink_clustering_max_diameter 20 \
                                -sink_clustering_size 12 \
                                -buf_list BUFx12_ASAP7_75t_L

#==============================================================================
# Routing
#==============================================================================
export PRE_GLOBAL_ROUTE_TCL  = $(C0_DIR)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_slew.tcl
