###############################################################################
# Makefile  Implementation stages of fortore_hmm
###############################################################################

FLOW_HOME ?= /opt/orfs/flow
WORK_HOME ?= $(CURDIR)/build/flow
NUM_CORES ?= 8

RTL_FILES := $(abspath $(or $(VERILOG_FILES),$(sort $(wildcard rtl/*.v))))
RESULTS   := $(WORK_HOME)/results/asap7/fortore_hmm/base
STAMPS    := $(WORK_HOME)/stamps

# The platform sets DONT_USE_CELLS itself, so the full list goes on the
# command line. DFFHQx4 has no scan twin, and RVT is loaded only for the port
# driver named in the constraints.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
         WORK_HOME=$(WORK_HOME) \
         NUM_CORES=$(NUM_CORES) \
         VERILOG_FILES="$(RTL_FILES)" \
         DONT_USE_CELLS="$(DONT_USE)"

#==============================================================================
# Stage inputs
#==============================================================================
synth_inputs     = $(RTL_FILES) constraints/fortore_hmm_flow.sdc
floorplan_inputs = flow/floorplan.tcl flow/scan_swap.tcl flow/macro_place.tcl \
                   flow/macro_keepout.tcl flow/tapcell.tcl flow/pdn.tcl \
                   flow/parasitics.tcl
place_inputs     = flow/pins.tcl flow/scan_stitch.tcl flow/place_repair.tcl
cts_inputs       = flow/cts_setup.tcl flow/cts_repair.tcl
route_inputs     = flow/route_layers.tcl flow/route_slew.tcl
finish_inputs    =
repair_inputs    = flow/route_repair.tcl flow/route_layers.tcl

# Settings in flow/config.mk count for their own stage and every later one.
synth_settings     = 1,/^\# Floorplan/
floorplan_settings = 1,/^\# Placement/
place_settings     = 1,/^\# Clock tree/
cts_settings       = 1,$$
route_settings     = 1,$$
finish_settings    = 1,$$
repair_settings    = 1,$$

#==============================================================================
# Stages
#==============================================================================
.PHONY: synth floorplan place cts route finish check-floorplan check-floorplan-negative
synth:     $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place:     $(STAMPS)/place.done
cts:       $(STAMPS)/cts.done
route:     $(STAMPS)/route.done
finish:    $(STAMPS)/finish.done

# A stage's fingerprint file is rewritten only when the content of its inputs
# or settings changes, so make reruns exactly those stages and the ones after.
$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(sort $($*_inputs)) /dev/null; sed -n '$($*_settings)p' flow/config.mk; \
	   echo '$(DONT_USE) $(NUM_CORES)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/synth.done: $(STAMPS)/synth.sha
	$(ORFS) clean_synth
	$(ORFS) synth
	touch $@

$(STAMPS)/floorplan.done: $(STAMPS)/synth.done $(STAMPS)/floorplan.sha
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	touch $@

$(STAMPS)/place.done: $(STAMPS)/floorplan.done $(STAMPS)/place.sha
	$(ORFS) clean_place
	$(ORFS) do-place
	touch $@

$(STAMPS)/cts.done: $(STAMPS)/place.done $(STAMPS)/cts.sha
	$(ORFS) clean_cts
	$(ORFS) do-cts
	touch $@

$(STAMPS)/route.done: $(STAMPS)/cts.done $(STAMPS)/route.sha
	$(ORFS) clean_route
	$(ORFS) do-route
	touch $@

$(STAMPS)/finish.done: $(STAMPS)/route.done $(STAMPS)/finish.sha
	$(ORFS) clean_finish
	$(ORFS) do-finish
	$(ORFS) do-gds
	touch $@

# The README's picture: the signed-off database after the repair stage,
# without the supply straps, scaled down.
.PHONY: picture
picture:
	mkdir -p build/picture
	PICTURE_DB=$(REPAIR_RESULTS)/6_final.odb PICTURE_IMAGE=$(CURDIR)/build/picture/a0.png \
	QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash -no_init -threads 2 \
	  scripts/layout_picture.tcl > build/picture/a0.log 2>&1 || { tail build/picture/a0.log; exit 1; }
	convert build/picture/a0.png -resize 640x -strip -colors 64 runs/fortore_hmm_routed.png

#==============================================================================
# Repair on the routed block
#==============================================================================
# Runs on a copy of the final database in a work area of its own, so the
# flow's results stay as they are. GDS is streamed there as in the finish
# stage. The repaired database is the one that A0 signs off and B0 starts
# from.
REPAIR_HOME  ?= $(CURDIR)/build/eco_repair
REPAIR_INPUT ?= $(REPAIR_HOME)/6_final.odb
REPAIR_SPEF  ?= $(CURDIR)/build/signoff/repair_input/parasitics
REPAIR_RESULTS = $(REPAIR_HOME)/results/asap7/fortore_hmm/base

REPAIR_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
                WORK_HOME=$(REPAIR_HOME) \
                NUM_CORES=$(NUM_CORES) \
                VERILOG_FILES="$(RTL_FILES)" \
                DONT_USE_CELLS="$(DONT_USE)"

.PHONY: repair
repair: $(STAMPS)/repair.done

$(STAMPS)/repair.done: $(STAMPS)/finish.done $(STAMPS)/repair.sha
	rm -rf $(REPAIR_HOME)
	mkdir -p $(REPAIR_HOME)
	signoff run signoff/fortore_hmm.toml --only parasitics -j $(NUM_CORES) \
	  -D results=$(RESULTS) --out $(dir $(REPAIR_SPEF))
	cp $(RESULTS)/6_final.odb $(REPAIR_INPUT)
	REPAIR_INPUT=$(REPAIR_INPUT) REPAIR_SPEF_SLOW=$(REPAIR_SPEF)/SS.spef \
	REPAIR_SPEF_FAST=$(REPAIR_SPEF)/FF.spef $(REPAIR_ORFS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=6_route_repair
	$(REPAIR_ORFS) do-gds
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/scan_chains.tsv $(REPAIR_RESULTS)/
	touch $@

#==============================================================================
# Checks
#==============================================================================
CHECK_FLOORPLAN = openroad -exit -no_splash -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl
CHECK_A0        = CHECK_DB=$(RESULTS)/3_place.odb CHECK_SYNTH=$(RESULTS)/1_synth.odb CHECK_REVISION=a0

check-floorplan: $(STAMPS)/place.done
	$(CHECK_A0) CHECK_CONFIG=flow/config.mk $(CHECK_FLOORPLAN)

# Each run must fail: a floorplan that breaks every placement target, and
# the placed block with settings whose utilization or aspect was changed.
check-floorplan-negative: $(STAMPS)/place.done
	@$(call refused,CHECK_DB=tests/cases/check_floorplan_bad.def CHECK_SYNTH_AREA=4846.5 CHECK_REVISION=a0 \
	  CHECK_CONFIG=flow/config.mk $(CHECK_FLOORPLAN),$(SCRIPTS_RUN)/check_floorplan_bad.log,CHECK FAIL: 7 of 8 checks)
	@$(call changed_setting,flow/config.mk,START_UTILIZATION,50,60)
	@$(call refused,$(CHECK_A0) CHECK_CONFIG=$(SCRIPTS_RUN)/START_UTILIZATION_60.mk $(CHECK_FLOORPLAN),\
	  $(SCRIPTS_RUN)/check_floorplan_utilization.log,START_UTILIZATION 60)
	@$(call changed_setting,flow/config.mk,OUTLINE_ASPECT,1.6,1.4)
	@$(call refused,$(CHECK_A0) CHECK_CONFIG=$(SCRIPTS_RUN)/OUTLINE_ASPECT_1.4.mk $(CHECK_FLOORPLAN),\
	  $(SCRIPTS_RUN)/check_floorplan_aspect.log,OUTLINE_ASPECT 1.4)

# Copies settings $(1) with $(2) changed from $(3) to $(4), into $(SCRIPTS_RUN)/$(2)_$(4).mk.
changed_setting = mkdir -p $(SCRIPTS_RUN); \
  sed -E 's/^(export $(2) +[:?]?= *)$(3)$$/\1$(4)/' $(1) > $(SCRIPTS_RUN)/$(2)_$(4).mk; \
  grep -E -q '^export $(2) +[:?]?= *$(4)$$' $(SCRIPTS_RUN)/$(2)_$(4).mk || \
  { echo "$(2) = $(3) not found in $(1)"; exit 1; }

.PHONY: FORCE
FORCE:

#==============================================================================
# Verification, continuous integration and the project's own checks
#==============================================================================
include mk/verify.mk
include mk/signoff_scripts.mk
include mk/views.mk
include mk/b0.mk
include mk/b0_bench.mk
include mk/c0.mk
