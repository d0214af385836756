###############################################################################
# b0.mk  B0 victim-policy ECO on the A0 routed block
###############################################################################

B0_HOME    := $(CURDIR)/build/b0
B0_SRC     := $(B0_HOME)/src
B0_STAMPS  := $(B0_HOME)/stamps
B0_CORES   ?= 8
B0_PATCHES := $(sort $(wildcard eco/b0_*.patch))

# A0's routed block: 6_final.odb, 6_final.sdc and scan_chains.tsv
B0_BASE ?= $(REPAIR_RESULTS)

B0_SYNTH_HOME    := $(B0_HOME)/synth
B0_SYNTH_RESULTS := $(B0_SYNTH_HOME)/results/asap7/fortore_hmm/base
B0_ECO_HOME      := $(B0_HOME)/eco
B0_ECO_RESULTS   := $(B0_ECO_HOME)/results/asap7/fortore_hmm/base

B0_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
            NUM_CORES=$(B0_CORES) \
            DONT_USE_CELLS="$(DONT_USE)"

.PHONY: b0-src b0-synth b0
b0-src:   $(B0_STAMPS)/src.done
b0-synth: $(B0_STAMPS)/synth.done

#==============================================================================
# Patched sources
#==============================================================================
# Rebuilt only when the content of the sources or the patches changes.
$(B0_STAMPS)/src.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(wildcard rtl/*.v tb/*)) $(B0_PATCHES) /dev/null > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(B0_STAMPS)/src.done: $(B0_STAMPS)/src.sha
	rm -rf $(B0_SRC)
	mkdir -p $(B0_SRC)
	cp -r rtl tb $(B0_SRC)/
	for patch in $(abspath $(B0_PATCHES)); do \
	  patch -p1 -d $(B0_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

#==============================================================================
# Synthesis of the patched RTL
#==============================================================================
# Same settings and cell list as A0's synthesis, so the netlist is the
# reference for the ECO's equivalence.
$(B0_STAMPS)/synth.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum constraints/fortore_hmm_flow.sdc; sed -n '$(synth_settings)p' flow/config.mk; \
	   echo '$(DONT_USE) $(B0_CORES)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(B0_STAMPS)/synth.done: $(B0_STAMPS)/src.done $(B0_STAMPS)/synth.sha
	$(B0_ORFS) WORK_HOME=$(B0_SYNTH_HOME) VERILOG_FILES="$$(echo $(B0_SRC)/rtl/*.v)" clean_synth
	$(B0_ORFS) WORK_HOME=$(B0_SYNTH_HOME) VERILOG_FILES="$$(echo $(B0_SRC)/rtl/*.v)" synth
	touch $@

#==============================================================================
# Victim select
#==============================================================================
# Mapped alone at the slow corner for the ECO to splice in. It lengthens the
# displacement step, so ABC maps it for delay on LVT and SLVT cells.
B0_VICTIM    := $(B0_HOME)/victim/victim_select.v
B0_VICTIM_VT  = $(foreach flavour,LVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(flavour)_SS_nldm_2*.lib*))

$(B0_VICTIM): eco/victim_select.v
	mkdir -p $(@D)
	yosys -q -l $(@D)/victim_select.log -p "read_verilog $<; \
	  synth -flatten -top victim_select; \
	  abc -script $(FLOW_HOME)/scripts/abc_speed.script $(addprefix -liberty ,$(B0_VICTIM_VT)) \
	    $(addprefix -dont_use ,$(DONT_USE)) -D 100; \
	  opt_clean -purge; \
	  write_verilog -noattr -noexpr $@"

#==============================================================================
# ECO on the routed block
#==============================================================================
# The ECO edits a copy of A0's database in a work area of its own and streams
# its GDS there as the finish stage does.
b0: $(B0_STAMPS)/synth.done $(B0_VICTIM) eco/b0_eco.tcl
	rm -rf $(B0_ECO_HOME)
	mkdir -p $(B0_ECO_HOME)/base
	cp $(B0_BASE)/6_final.odb $(B0_BASE)/6_final.sdc $(B0_BASE)/scan_chains.tsv $(B0_ECO_HOME)/base/
	B0_BASE_DIR=$(B0_ECO_HOME)/base B0_SYNTH=$(B0_SYNTH_RESULTS)/1_2_yosys.v B0_VICTIM_NETLIST=$(B0_VICTIM) \
	$(B0_ORFS) WORK_HOME=$(B0_ECO_HOME) VERILOG_FILES="$$(echo $(B0_SRC)/rtl/*.v)" run \
	  RUN_SCRIPT=$(CURDIR)/eco/b0_eco.tcl RUN_LOG_NAME_STEM=6_b0_eco
	$(B0_ORFS) WORK_HOME=$(B0_ECO_HOME) VERILOG_FILES="$$(echo $(B0_SRC)/rtl/*.v)" do-gds
	cp $(B0_SYNTH_RESULTS)/1_2_yosys.v $(B0_ECO_RESULTS)/
