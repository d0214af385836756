###############################################################################
# views.mk  Hand-off views of revisions A0 and B0
###############################################################################

VIEWS_HOME    ?= $(CURDIR)/build/views
VIEWS_THREADS ?= 4

# Each revision's final database and sign-off configuration. The sign-off
# run is pointed at the same database through the configuration's variable
# results, which the B0 configuration must name as A0's does.
RESULTS_a0 ?= $(REPAIR_RESULTS)
RESULTS_b0 ?= $(CURDIR)/build/b0/eco/results/asap7/fortore_hmm/base
CONFIG_a0  ?= signoff/fortore_hmm.toml
CONFIG_b0  ?= signoff/fortore_hmm_b0.toml

VIEWS = fortore_hmm.gds fortore_hmm.lef fortore_hmm.v \
        fortore_hmm_SS.lib fortore_hmm_FF.lib \
        fortore_hmm_SS.spef fortore_hmm_FF.spef \
        fortore_hmm_func.sdc fortore_hmm_shift.sdc \
        check_SS.done check_FF.done

#==============================================================================
# Libraries of the flow
#==============================================================================
flow_variable = $(shell $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) \
                  print-$(1) | sed -n 's/^$(1): //p')

LIBERTY_SS = $(call flow_variable,WC_NLDM_LIB_FILES) $(call flow_variable,ADDITIONAL_LIBS)
LIBERTY_FF = $(call flow_variable,BC_NLDM_LIB_FILES) $(call flow_variable,ADDITIONAL_LIBS)
LEF        = $(call flow_variable,TECH_LEF) $(call flow_variable,SC_LEF) $(call flow_variable,ADDITIONAL_LEFS)

# One openroad session writing one view: kind, corner, constraints, output.
views_session = mkdir -p $(@D)/logs; \
  VIEWS_KIND=$(1) VIEWS_CORNER=$(2) VIEWS_SDC=$(3) VIEWS_OUTPUT=$(4) \
  VIEWS_DB=$(RESULTS_$*)/6_final.odb VIEWS_SPEF=$(@D)/fortore_hmm_$(2).spef \
  VIEWS_LIBERTY="$(LIBERTY_$(2))" \
  openroad -exit -no_splash -no_init -threads $(VIEWS_THREADS) flow/views.tcl \
    > $(@D)/logs/$(notdir $(4)).log 2>&1 \
  || { tail -n 20 $(@D)/logs/$(notdir $(4)).log; rm -f $(4); exit 1; }

#==============================================================================
# Targets
#==============================================================================
.PHONY: views views-a0 views-b0 views-check-negative

views: views-a0 views-b0

views-a0: $(addprefix $(VIEWS_HOME)/a0/,$(VIEWS))
views-b0: $(addprefix $(VIEWS_HOME)/b0/,$(VIEWS))

# A revision's database lies outside make's view, so its content is hashed
# on every run, and the stamp after it moves only on a real change.
.NOTINTERMEDIATE: $(VIEWS_HOME)/%/source.sha $(VIEWS_HOME)/%/source.done \
                   $(VIEWS_HOME)/%/parasitics_run/parasitics/SS.spef \
                   $(VIEWS_HOME)/%/parasitics_run/parasitics/FF.spef

$(VIEWS_HOME)/%/source.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(RESULTS_$*)/6_final.odb $(RESULTS_$*)/6_final.gds \
	  $(CONFIG_$*) > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEWS_HOME)/%/source.done: $(VIEWS_HOME)/%/source.sha
	@touch $@

#==============================================================================
# Copies of the final database
#==============================================================================
$(VIEWS_HOME)/%/fortore_hmm.gds: $(VIEWS_HOME)/%/source.done
	cp $(RESULTS_$*)/6_final.gds $@

# The repair stage and the ECO write no netlist, so it comes from the database.
$(VIEWS_HOME)/%/fortore_hmm.v: $(VIEWS_HOME)/%/source.done
	mkdir -p $(@D)/logs
	echo "read_db $(RESULTS_$*)/6_final.odb; write_verilog $@" > $(@D)/logs/netlist.tcl
	openroad -exit -no_splash -no_init -threads 1 $(@D)/logs/netlist.tcl > $(@D)/logs/netlist.log 2>&1 \
	  || { tail -n 20 $(@D)/logs/netlist.log; rm -f $@; exit 1; }

#==============================================================================
# Parasitics from the sign-off extraction
#==============================================================================
$(VIEWS_HOME)/%/parasitics_run/parasitics/SS.spef $(VIEWS_HOME)/%/parasitics_run/parasitics/FF.spef: \
    $(VIEWS_HOME)/%/source.done
	signoff run $(CONFIG_$*) --only parasitics -j $(VIEWS_THREADS) -D results=$(RESULTS_$*) \
	  --out $(VIEWS_HOME)/$*/parasitics_run

$(VIEWS_HOME)/%/fortore_hmm_SS.spef: $(VIEWS_HOME)/%/parasitics_run/parasitics/SS.spef
	cp $< $@

$(VIEWS_HOME)/%/fortore_hmm_FF.spef: $(VIEWS_HOME)/%/parasitics_run/parasitics/FF.spef
	cp $< $@

#==============================================================================
# Abstract and constraints
#==============================================================================
$(VIEWS_HOME)/%/fortore_hmm.lef: $(VIEWS_HOME)/%/source.done flow/views.tcl
	@$(call views_session,lef,SS,-,$@)

# The mode constraints as the tool holds them at SS, with every port budget
# resolved to its reference register.
$(VIEWS_HOME)/%/fortore_hmm_func.sdc: $(VIEWS_HOME)/%/fortore_hmm_SS.spef constraints/fortore_hmm_func.sdc flow/views.tcl
	@$(call views_session,sdc,SS,constraints/fortore_hmm_func.sdc,$@)

$(VIEWS_HOME)/%/fortore_hmm_shift.sdc: $(VIEWS_HOME)/%/fortore_hmm_SS.spef constraints/fortore_hmm_shift.sdc flow/views.tcl
	@$(call views_session,sdc,SS,constraints/fortore_hmm_shift.sdc,$@)

#==============================================================================
# Timing models, one session a corner
#==============================================================================
# write_timing_model counts a clock port's driving cell into every arc, so the
# models are written from the functional constraints with the data inputs
# driven and the clock ports left ideal.
MODEL_SDC = $(VIEWS_HOME)/fortore_hmm_func_model.sdc

$(MODEL_SDC): constraints/fortore_hmm_func.sdc
	@mkdir -p $(@D)
	sed 's/^\(set_driving_cell .*\) \[all_inputs\]$$/\1 [all_inputs -no_clocks]/' $< > $@
	@grep -q -e '-no_clocks' $@ || { echo "no set_driving_cell on [all_inputs] in $<"; rm $@; exit 1; }

$(VIEWS_HOME)/%/fortore_hmm_SS.lib: $(VIEWS_HOME)/%/fortore_hmm_SS.spef $(MODEL_SDC) flow/views.tcl
	@$(call views_session,model,SS,$(MODEL_SDC),$@)

$(VIEWS_HOME)/%/fortore_hmm_FF.lib: $(VIEWS_HOME)/%/fortore_hmm_FF.spef $(MODEL_SDC) flow/views.tcl
	@$(call views_session,model,FF,$(MODEL_SDC),$@)

#==============================================================================
# Views read back
#==============================================================================
# The hand-off netlist, parasitics and constraints are timed in sta, and the
# LEF and Liberty are linked under a tiny top in openroad. The model must
# agree with the block, timed from the same constraints, at every port.
views_check = VIEWS_DIR=$(VIEWS_HOME)/$(1) VIEWS_CORNER=$(2) VIEWS_SDC=$(MODEL_SDC) \
  VIEWS_LIBERTY="$(LIBERTY_$(2))" VIEWS_LEF="$(LEF)" VIEWS_THREADS=$(VIEWS_THREADS) \
  openroad -exit -no_splash -no_init -threads $(VIEWS_THREADS) scripts/check_views.tcl

$(VIEWS_HOME)/%/check_SS.done: $(addprefix $(VIEWS_HOME)/%/,fortore_hmm_SS.lib fortore_hmm_SS.spef \
    fortore_hmm.lef fortore_hmm.v fortore_hmm_func.sdc fortore_hmm_shift.sdc) $(MODEL_SDC) scripts/check_views.tcl
	@$(call logged,$(call views_check,$*,SS),$(@D)/logs/check_SS.log)
	@touch $@

$(VIEWS_HOME)/%/check_FF.done: $(addprefix $(VIEWS_HOME)/%/,fortore_hmm_FF.lib fortore_hmm_FF.spef \
    fortore_hmm.lef fortore_hmm.v fortore_hmm_func.sdc fortore_hmm_shift.sdc) $(MODEL_SDC) scripts/check_views.tcl
	@$(call logged,$(call views_check,$*,FF),$(@D)/logs/check_FF.log)
	@touch $@

# The fast model read against the block at the slow corner must fail.
views-check-negative: $(VIEWS_HOME)/a0/check_SS.done $(VIEWS_HOME)/a0/fortore_hmm_FF.lib
	@$(call refused,VIEWS_MODEL=$(VIEWS_HOME)/a0/fortore_hmm_FF.lib VIEWS_WORK=$(VIEWS_HOME)/a0/check_wrong_corner \
	  $(call views_check,a0,SS),\
	  $(VIEWS_HOME)/a0/logs/check_wrong_corner.log,ps optimistic)
