###############################################################################
# c0.mk  C0 derivative: B0's function in the smaller outline
###############################################################################

C0_HOME     := $(CURDIR)/build/c0
C0_SRC      := $(C0_HOME)/src
C0_STAMPS   := $(C0_HOME)/stamps
C0_WORK     := $(C0_HOME)/flow
C0_RESULTS  := $(C0_WORK)/results/asap7/fortore_hmm/base
C0_REPORTS  := $(C0_WORK)/reports/asap7/fortore_hmm/base
C0_CONFIG   := $(CURDIR)/flow/c0/config.mk
C0_PATCHES  := $(sort $(wildcard eco/b0_*.patch)) $(sort $(wildcard eco/c0_*.patch))

C0_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(C0_CONFIG) \
            WORK_HOME=$(C0_WORK) \
            NUM_CORES=$(NUM_CORES) \
            VERILOG_FILES="$$(echo $(C0_SRC)/rtl/*.v)" \
            DONT_USE_CELLS="$(DONT_USE)"

#==============================================================================
# Stage inputs
#==============================================================================
c0_synth_inputs     = constraints/fortore_hmm_flow.sdc
c0_floorplan_inputs = flow/c0/floorplan.tcl flow/scan_swap.tcl flow/c0/macro_place.tcl \
                      flow/macro_keepout.tcl flow/tapcell.tcl flow/pdn.tcl \
                      flow/parasitics.tcl
c0_place_inputs     = flow/c0/port_registers.tcl flow/c0/pins.tcl flow/c0/pin_order.tsv flow/scan_stitch.tcl \
                      flow/place_repair.tcl
c0_cts_inputs       = flow/cts_setup.tcl flow/c0/cts_repair.tcl
c0_route_inputs     = flow/c0/route_layers.tcl flow/route_slew.tcl
c0_finish_inputs    =

.PHONY: c0-src c0-synth c0-floorplan c0-place c0-cts c0-route c0-finish
c0-src:       $(C0_STAMPS)/src.done
c0-synth:     $(C0_STAMPS)/synth.done
c0-floorplan: $(C0_STAMPS)/floorplan.done
c0-place:     $(C0_STAMPS)/place.done
c0-cts:       $(C0_STAMPS)/cts.done
c0-route:     $(C0_STAMPS)/route.done
c0-finish:    $(C0_STAMPS)/finish.done

#==============================================================================
# Patched sources
#==============================================================================
# B0's patch first, then any patch of C0's own; rebuilt only when the content
# of the sources or the patches changes.
$(C0_STAMPS)/src.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(wildcard rtl/*.v tb/*)) $(C0_PATCHES) /dev/null > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(C0_STAMPS)/src.done: $(C0_STAMPS)/src.sha
	rm -rf $(C0_SRC)
	mkdir -p $(C0_SRC)
	cp -r rtl tb $(C0_SRC)/
	for patch in $(abspath $(C0_PATCHES)); do \
	  patch -p1 -d $(C0_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

#==============================================================================
# Flow stages
#==============================================================================
# Each stage's fingerprint covers its own scripts, the settings of
# flow/c0/config.mk up to its section and the patched sources.
$(C0_STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(c0_$*_inputs)) /dev/null; sed -n '$($*_settings)p' $(C0_CONFIG); \
	   cat $(C0_STAMPS)/src.sha; echo '$(DONT_USE) $(NUM_CORES)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(C0_STAMPS)/synth.done: $(C0_STAMPS)/src.done $(C0_STAMPS)/synth.sha
	$(C0_ORFS) clean_synth
	$(C0_ORFS) synth
	touch $@

$(C0_STAMPS)/floorplan.done: $(C0_STAMPS)/synth.done $(C0_STAMPS)/floorplan.sha
	$(C0_ORFS) clean_floorplan
	$(C0_ORFS) do-floorplan
	touch $@

$(C0_STAMPS)/place.done: $(C0_STAMPS)/floorplan.done $(C0_STAMPS)/place.sha
	$(C0_ORFS) clean_place
	$(C0_ORFS) do-place
	touch $@

$(C0_STAMPS)/cts.done: $(C0_STAMPS)/place.done $(C0_STAMPS)/cts.sha
	$(C0_ORFS) clean_cts
	$(C0_ORFS) do-cts
	touch $@

$(C0_STAMPS)/route.done: $(C0_STAMPS)/cts.done $(C0_STAMPS)/route.sha
	$(C0_ORFS) clean_route
	$(C0_ORFS) do-route
	touch $@

$(C0_STAMPS)/finish.done: $(C0_STAMPS)/route.done $(C0_STAMPS)/finish.sha
	$(C0_ORFS) clean_finish
	$(C0_ORFS) do-finish
	$(C0_ORFS) do-gds
	touch $@

#==============================================================================
# Repair on the routed block
#==============================================================================
# As for A0: a copy of the final database in a work area of its own, timed
# with the sign-off extraction. The repair routes every signal net again, and
# its session cannot time the wires of the nets it creates, so the stage runs
# twice: the second pass repairs, on the first pass's sign-off extraction,
# what the first pass's new routes moved (19 slew pins and 3 hold endpoints
# after the first pass in run r21). The second pass's result is the database
# that C0 signs off.
C0_REPAIR_HOME    := $(C0_HOME)/repair
C0_REPAIR_RESULTS := $(C0_REPAIR_HOME)/results/asap7/fortore_hmm/base
C0_REPAIR1_HOME   := $(C0_HOME)/repair_1
c0_repair_inputs   = flow/c0/route_repair.tcl flow/c0/clock_leaves.tcl flow/c0/route_layers.tcl

# One repair pass: work area, input results folder.
c0_repair_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                   DESIGN_CONFIG=$(C0_CONFIG) \
                   WORK_HOME=$(1) \
                   NUM_CORES=$(NUM_CORES) \
                   VERILOG_FILES="$$(echo $(C0_SRC)/rtl/*.v)" \
                   DONT_USE_CELLS="$(DONT_USE)"

define c0_repair_pass
rm -rf $(1)
mkdir -p $(1)
signoff run signoff/fortore_hmm_c0.toml --only parasitics -j $(NUM_CORES) \
  -D results=$(2) --out $(1)_input
cp $(2)/6_final.odb $(1)/6_final.odb
LEAVES_DB=$(1)/6_final.odb LEAVES_SPEF=$(1)_input/parasitics/TT.spef LEAVES_SLEW_LIMIT=60 \
LEAVES_OUTPUT=$(1)/clock_leaves.txt $(call c0_repair_orfs,$(1)) run \
  RUN_SCRIPT=$(CURDIR)/flow/c0/clock_leaves.tcl RUN_LOG_NAME_STEM=6_clock_leaves
REPAIR_INPUT=$(1)/6_final.odb REPAIR_SPEF_SLOW=$(1)_input/parasitics/SS.spef \
REPAIR_SPEF_FAST=$(1)_input/parasitics/FF.spef REPAIR_SPEF_TYPICAL=$(1)_input/parasitics/TT.spef \
REPAIR_CLOCK_LEAVES=$(1)/clock_leaves.txt \
$(call c0_repair_orfs,$(1)) run \
  RUN_SCRIPT=$(CURDIR)/flow/c0/route_repair.tcl RUN_LOG_NAME_STEM=6_route_repair
$(call c0_repair_orfs,$(1)) do-gds
cp $(C0_RESULTS)/1_2_yosys.v $(C0_RESULTS)/scan_chains.tsv $(1)/results/asap7/fortore_hmm/base/
endef

.PHONY: c0 c0-repair
c0: c0-repair
c0-repair: $(C0_STAMPS)/repair.done

$(C0_STAMPS)/repair_1.done: $(C0_STAMPS)/finish.done $(C0_STAMPS)/repair.sha
	$(call c0_repair_pass,$(C0_REPAIR1_HOME),$(C0_RESULTS))
	touch $@

$(C0_STAMPS)/repair.done: $(C0_STAMPS)/repair_1.done
	$(call c0_repair_pass,$(C0_REPAIR_HOME),$(C0_REPAIR1_HOME)/results/asap7/fortore_hmm/base)
	touch $@

#==============================================================================
# Checks and sign-off
#==============================================================================
.PHONY: check-floorplan-c0 check-floorplan-c0-negative c0-bench signoff-c0 signoff-c0-run signoff-c0-scripts views-c0 ci-c0

# C0 in continuous integration: its flow through placement, its floorplan
# targets and the early sign-off of its constraints and taps.
ci-c0: check-floorplan-c0 check-floorplan-c0-negative
	signoff run signoff/fortore_hmm_c0.toml --early $(C0_RESULTS)/3_place.odb -j $(SIGNOFF_CORES) \
	  --out build/signoff/ci_early_c0

CHECK_C0 = CHECK_DB=$(C0_RESULTS)/3_place.odb CHECK_SYNTH=$(C0_RESULTS)/1_synth.odb CHECK_REVISION=c0

check-floorplan-c0: $(C0_STAMPS)/place.done
	$(CHECK_C0) CHECK_CONFIG=flow/c0/config.mk $(CHECK_FLOORPLAN)

# Must fail: the placed block with settings whose area goal was raised.
check-floorplan-c0-negative: $(C0_STAMPS)/place.done
	@$(call changed_setting,flow/c0/config.mk,DIE_AREA_MAX,23800,28000)
	@$(call refused,$(CHECK_C0) CHECK_CONFIG=$(SCRIPTS_RUN)/DIE_AREA_MAX_28000.mk $(CHECK_FLOORPLAN),\
	  $(SCRIPTS_RUN)/check_floorplan_c0_area.log,DIE_AREA_MAX 28000)

# The bench run that the sign-off configuration has no room for, on C0's RTL.
c0-bench: $(C0_STAMPS)/src.done
	$(MAKE) --no-print-directory b0-bench B0_SRC=$(C0_SRC) B0_STAMPS=$(C0_STAMPS) \
	  B0_BENCH_HOME=$(C0_HOME)/bench

signoff-c0-run:
	signoff run signoff/fortore_hmm_c0.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/fortore_hmm_c0

# C0 carries B0's victim select, so its displacement step must close with no
# reserve, as B0's does.
C0_SCRIPTS = SCRIPTS_RESULTS=$(C0_REPAIR_RESULTS) SCRIPTS_STEP_LIMIT=0 \
             SCRIPTS_DESIGN=design_c0.json SCRIPTS_RESET_FAULTS="res_valid victim_policy" \
             SCRIPTS_SPEF=$(CURDIR)/build/signoff/fortore_hmm_c0/parasitics/SS.spef \
             SCRIPTS_RUN=$(CURDIR)/build/scripts_c0

signoff-c0-scripts:
	@status=0; \
	$(MAKE) --no-print-directory -k signoff-scripts $(C0_SCRIPTS) || status=1; \
	$(MAKE) --no-print-directory signoff-scripts-negative $(C0_SCRIPTS) || status=1; \
	exit $$status

# Rebuilds C0 from an empty work area, then runs the signoff command, the
# project's checks with their negative runs, the floorplan check and the
# remaining bench run; every part runs, and the target fails when any does.
signoff-c0:
	rm -rf $(C0_HOME) build/signoff/fortore_hmm_c0 build/scripts_c0
	$(MAKE) --no-print-directory c0
	@status=0; \
	$(MAKE) --no-print-directory signoff-c0-run || status=1; \
	$(MAKE) --no-print-directory signoff-c0-scripts || status=1; \
	$(MAKE) --no-print-directory check-floorplan-c0 || status=1; \
	$(MAKE) --no-print-directory check-floorplan-c0-negative || status=1; \
	$(MAKE) --no-print-directory c0-bench || status=1; \
	exit $$status

#==============================================================================
# Hand-off views
#==============================================================================
RESULTS_c0 ?= $(C0_REPAIR_RESULTS)
CONFIG_c0  ?= signoff/fortore_hmm_c0.toml

views-c0: $(addprefix $(VIEWS_HOME)/c0/,$(VIEWS))
