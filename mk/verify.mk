###############################################################################
# verify.mk  Model, bench, continuous integration and sign-off targets
###############################################################################

SIGNOFF_CONFIG := signoff/fortore_hmm.toml
SIGNOFF_CORES  ?= 8

# --record writes the whole run's figures to runs/signoff.csv; -D
# results=FOLDER judges another database, such as the flow's own final one.
SIGNOFF_FLAGS  ?=

#==============================================================================
# Model and bench
#==============================================================================
.PHONY: model bench mutants

# Regenerates tests/cases from the reference model; git diff shows any change.
model:
	python3 model/generate_cases.py

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/mutants

#==============================================================================
# Continuous integration
#==============================================================================
.PHONY: ci ci-function ci-flow ci-early ci-reset

ci: ci-function ci-flow ci-early ci-c0 ci-reset
	@echo "ci: 6 passed, 0 failed"

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_function

ci-flow: check-floorplan check-floorplan-negative

ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb -j $(SIGNOFF_CORES) --out build/signoff/ci_early

# The reset check on each revision's RTL, with its faults
ci-reset: b0-src c0-src
	python3 scripts/reset_xcheck.py --rtl-only
	python3 scripts/reset_xcheck.py --rtl-only --design design_b0.json
	python3 scripts/reset_xcheck.py --rtl-only --design design_c0.json
	$(MAKE) --no-print-directory reset-xcheck-negative SCRIPTS_RUN=$(CURDIR)/build/scripts_ci
	$(MAKE) --no-print-directory reset-xcheck-negative $(B0_SCRIPTS) SCRIPTS_RUN=$(CURDIR)/build/scripts_ci_b0
	$(MAKE) --no-print-directory reset-xcheck-negative $(C0_SCRIPTS) SCRIPTS_RUN=$(CURDIR)/build/scripts_ci_c0

#==============================================================================
# Sign-off
#==============================================================================
.PHONY: signoff signoff-run signoff-b0

# Rebuilds A0 to GDS and through the repair stage, and B0 on it, then runs the signoff command and the
# project's own checks on both; every part runs even when an earlier one
# fails, and the target fails when any part does.
signoff: repair
	@status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory -k signoff-scripts || status=1; \
	$(MAKE) --no-print-directory signoff-scripts-negative || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory check-floorplan-negative || status=1; \
	$(MAKE) --no-print-directory signoff-b0 || status=1; \
	exit $$status

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/fortore_hmm

# B0 is the ECO on A0's routed block, judged by a configuration of its own.
SIGNOFF_CONFIG_B0 := signoff/fortore_hmm_b0.toml

B0_SCRIPTS = SCRIPTS_RESULTS=$(B0_ECO_RESULTS) SCRIPTS_DESIGN=design_b0.json \
             SCRIPTS_RESET_FAULTS="res_valid victim_policy" \
             SCRIPTS_SPEF=$(CURDIR)/build/signoff/fortore_hmm_b0/parasitics/SS.spef \
             SCRIPTS_RUN=$(CURDIR)/build/scripts_b0

signoff-b0: b0
	@status=0; \
	signoff run $(SIGNOFF_CONFIG_B0) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/fortore_hmm_b0 || status=1; \
	$(MAKE) --no-print-directory -k signoff-scripts $(B0_SCRIPTS) || status=1; \
	$(MAKE) --no-print-directory reset-xcheck-negative $(B0_SCRIPTS) || status=1; \
	$(MAKE) --no-print-directory b0-bench || status=1; \
	exit $$status
