###############################################################################
# signoff_scripts.mk  Project checks beside the signoff command
###############################################################################

FLOW_HOME       ?= /opt/orfs/flow
SCRIPTS_RESULTS ?= $(CURDIR)/build/eco_repair/results/asap7/fortore_hmm/base
SCRIPTS_DB      ?= $(SCRIPTS_RESULTS)/6_final.odb
SCRIPTS_CHAINS  ?= $(SCRIPTS_RESULTS)/scan_chains.tsv

# The repaired block has no flow extraction beside it, so the clock report
# reads the sign-off command's extraction of the same database.
SCRIPTS_SPEF    ?= $(CURDIR)/build/signoff/fortore_hmm/parasitics/SS.spef
SCRIPTS_RUN     ?= $(CURDIR)/build/scripts

# The reset check simulates the revision's own RTL, and each fault below
# must make it fail; victim_policy is B0's CONTROL bit.
SCRIPTS_DESIGN       ?= design.json
SCRIPTS_RESET_FAULTS ?= res_valid

OPENROAD_SCRIPT = openroad -exit -no_splash -no_init

# Runs a command into its log, shows the log and keeps the exit status.
logged = mkdir -p $(SCRIPTS_RUN); { $(1); } > $(2) 2>&1; status=$$?; cat $(2); exit $$status

# Passes only when the command exits 1 and its log shows the expected failure.
refused = mkdir -p $(SCRIPTS_RUN); { $(1); } > $(2) 2>&1; status=$$?; cat $(2); \
          if [ $$status -eq 1 ] && grep -q -F -- '$(3)' $(2); then echo "failed as expected: $(notdir $(2))"; \
          else echo "expected exit 1 and '$(3)' in $(2), got exit $$status"; exit 1; fi

.PHONY: signoff-scripts signoff-scripts-negative
.PHONY: scan-shift-sim reset-xcheck reset-xcheck-negative vt-mix clock-report macro-straps step-path

signoff-scripts: scan-shift-sim reset-xcheck vt-mix clock-report macro-straps step-path

#==============================================================================
# Checks on the final layout
#==============================================================================
scan-shift-sim:
	@$(call logged,python3 scripts/scan_shift_sim.py --odb $(SCRIPTS_DB) \
	  --chains $(SCRIPTS_CHAINS),$(SCRIPTS_RUN)/scan_shift_sim.log)

reset-xcheck:
	@$(call logged,python3 scripts/reset_xcheck.py --design $(SCRIPTS_DESIGN) --odb $(SCRIPTS_DB),$(SCRIPTS_RUN)/reset_xcheck.log)

vt-mix:
	@$(call logged,VT_MIX_DB=$(SCRIPTS_DB) $(OPENROAD_SCRIPT) scripts/vt_mix.tcl,$(SCRIPTS_RUN)/vt_mix.log)

clock-report:
	@$(call logged,CLOCK_DB=$(SCRIPTS_DB) CLOCK_SPEF=$(SCRIPTS_SPEF) CLOCK_WORK=$(SCRIPTS_RUN)/clock_report \
	  $(OPENROAD_SCRIPT) scripts/clock_report.tcl,$(SCRIPTS_RUN)/clock_report.log)

macro-straps:
	@$(call logged,STRAPS_DB=$(SCRIPTS_DB) $(OPENROAD_SCRIPT) scripts/macro_straps.tcl,$(SCRIPTS_RUN)/macro_straps.log)

# The displacement step path closes with 150 ps of slack at SS in A0, a
# reserve kept for B0's victim select, and B0 must still meet it
# (specification, section 11); timed on the sign-off extraction.
SCRIPTS_STEP_LIMIT ?= $(if $(findstring /b0/,$(SCRIPTS_RESULTS)),0,150)

step-path:
	@$(call logged,STEP_DB=$(SCRIPTS_DB) STEP_SPEF=$(SCRIPTS_SPEF) STEP_LIMIT=$(SCRIPTS_STEP_LIMIT) \
	  $(OPENROAD_SCRIPT) -threads 1 scripts/step_path.tcl,$(SCRIPTS_RUN)/step_path.log)

#==============================================================================
# Negative tests, each expected to fail
#==============================================================================
signoff-scripts-negative:
	@$(call refused,python3 scripts/scan_shift_sim.py --odb $(SCRIPTS_DB) \
	  --chains $(SCRIPTS_CHAINS) --fault swap,$(SCRIPTS_RUN)/scan_shift_swap.log,MISMATCH flop chain 0)
	@$(call refused,python3 scripts/scan_shift_sim.py --odb $(SCRIPTS_DB) \
	  --chains $(SCRIPTS_CHAINS) --fault cut,$(SCRIPTS_RUN)/scan_shift_cut.log,MISMATCH scan_out[0])
	@$(MAKE) --no-print-directory reset-xcheck-negative
	@$(call refused,VT_MIX_DB=tests/cases/vt_mix_slvt_heavy.v VT_MIX_TOP=vt_mix_slvt_heavy \
	  $(OPENROAD_SCRIPT) scripts/vt_mix.tcl,$(SCRIPTS_RUN)/vt_mix_slvt_heavy.log,VT_MIX FAIL  SLVT 60.0%)
	@$(call refused,CLOCK_DB=$(SCRIPTS_DB) CLOCK_SPEF=$(SCRIPTS_SPEF) CLOCK_PORT_LIMIT=1 CLOCK_WORK=$(SCRIPTS_RUN)/clock_report_tight \
	  $(OPENROAD_SCRIPT) scripts/clock_report.tcl,$(SCRIPTS_RUN)/clock_report_tight.log,port registers over 1)
	@$(call refused,STEP_DB=$(SCRIPTS_DB) STEP_SPEF=$(SCRIPTS_SPEF) STEP_LIMIT=1000 \
	  $(OPENROAD_SCRIPT) -threads 1 scripts/step_path.tcl,$(SCRIPTS_RUN)/step_path_tight.log,step path below 1000 ps)

# Each fault must leave an output unknown after reset.
reset-xcheck-negative: $(addprefix reset-xcheck-fault-,$(SCRIPTS_RESET_FAULTS))

reset-xcheck-fault-%:
	@$(call refused,python3 scripts/reset_xcheck.py --design $(SCRIPTS_DESIGN) --fault $*,$(SCRIPTS_RUN)/reset_xcheck_$*.log,unknown in)
