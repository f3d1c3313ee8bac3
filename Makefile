# Positioning reference processor: build, checks and sign-off
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
LEVELS := prp_corr prp

.PHONY: all ci test cases check-cases model-test bench probe-test mutants early signoff ci-function floorplan-test wire-rc-test antenna-gds-test ci-early-prp \
        $(addprefix bench-,$(LEVELS)) $(addprefix mutants-,$(LEVELS)) \
        $(addprefix early-,$(LEVELS)) $(addprefix signoff-,$(LEVELS)) $(addprefix ci-function-,$(LEVELS))

all: ci

-include flow/flow.mk
-include scripts/scan.mk
-include scripts/checks.mk
-include scripts/proof.mk
-include scripts/hold.mk
-include scripts/handoff.mk

# The exception proof joins the own checks on the built databases
checks: exception-proof
checks-test: exception-proof-test

# Reference model and generated test cases
cases:
	$(MAKE) -f model/cases.mk cases

check-cases:
	$(MAKE) -f model/cases.mk check

model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

# Function: lock, design description and testbench on RTL
bench: $(addprefix bench-,$(LEVELS))

$(addprefix bench-,$(LEVELS)): bench-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/$*.bench

# Testbench runs that force signals inside the top, outside the sign-off bench
probe-test:
	bash tests/probe/run.sh

mutants: $(addprefix mutants-,$(LEVELS))

$(addprefix mutants-,$(LEVELS)): mutants-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) --only mutants --out build/signoff/$*.mutants

# Constraints before routing: the partition's placed database, the top's netlist
early: $(addprefix early-,$(LEVELS))

early-prp_corr: ci-prp_corr
	$(SIGNOFF) run signoff/prp_corr.toml -j $(SIGNOFF_CORES) --early $(RESULTS_prp_corr)/3_3_place_gp.odb --out build/signoff/prp_corr.early

early-prp: synth-prp
	$(SIGNOFF) run signoff/prp.toml -j $(SIGNOFF_CORES) --early $(RESULTS_prp)/1_2_yosys.v --out build/signoff/prp.early

# Whole sign-off: both levels built to GDS, the partition's sign-off run
# beside the top's flow, then the top's, then the own checks on the final
# databases. Every step runs, each level's verdict is kept in
# build/signoff-status, and the target fails if any step failed. The runs
# write their figures into runs/signoff.csv, which is committed with them.
signoff: signoff-prp_corr signoff-prp
	status=0; \
	for level in $(LEVELS); do \
	  echo "$$level: signoff run exit $$(cat build/signoff-status/$$level)"; \
	  [[ $$(cat build/signoff-status/$$level) == 0 ]] || status=1; \
	done; \
	$(MAKE) -k checks CHECK_STAGE=6_final || status=1; \
	$(MAKE) scan-sim SCAN_STAGE=6_final || status=1; \
	$(MAKE) hold-closure || status=1; \
	$(MAKE) recovery-figures CHECK_DIR=build/checks || status=1; \
	exit $$status

$(addprefix signoff-,$(LEVELS)): signoff-%: final-%
	mkdir -p build/signoff-status
	rc=0; $(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) --record || rc=$$?; echo $$rc > build/signoff-status/$*

signoff-prp: signoff-prp_corr

# Continuous integration
CI_FUNCTION_CHECKS := lock,design,bench,mutants,coverage

ci-function: $(addprefix ci-function-,$(LEVELS))

$(addprefix ci-function-,$(LEVELS)): ci-function-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) --only $(CI_FUNCTION_CHECKS) --out build/signoff/$*.ci

floorplan-test:
	bash tests/floorplan/run.sh

wire-rc-test:
	bash tests/wire_rc/run.sh

# The GDS antenna check (scripts/antenna_gds) on small cases that it must
# fail and pass
antenna-gds-test:
	bash tests/antenna_gds/run.sh

# CI takes the partition's views from its clock tree, which carry its ports and
# arcs, so that the top's early check needs no routed partition
ci-early-prp:
	$(MAKE) early-prp VIEW_STAGE=4_cts

ci test: model-test check-cases wire-rc-test probe-test antenna-gds-test ci-function early-prp_corr floorplan-test scan-sim-prp_corr scan-sim-test ci-early-prp
