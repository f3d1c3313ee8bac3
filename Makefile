# Positioning reference processor: build, checks and sign-off
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
LEVELS := prp_corr prp

.PHONY: all ci test cases check-cases model-test bench mutants early signoff \
        $(addprefix bench-,$(LEVELS)) $(addprefix mutants-,$(LEVELS)) \
        $(addprefix early-,$(LEVELS)) $(addprefix signoff-,$(LEVELS))

all: ci

-include flow/flow.mk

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

mutants: $(addprefix mutants-,$(LEVELS))

$(addprefix mutants-,$(LEVELS)): mutants-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) --only mutants --out build/signoff/$*.mutants

# Constraints before routing
early: $(addprefix early-,$(LEVELS))

early-prp_corr: place-prp_corr
	$(SIGNOFF) run signoff/prp_corr.toml -j $(SIGNOFF_CORES) --early $(PRP_CORR_EARLY_DB)

early-prp: synth-prp
	$(SIGNOFF) run signoff/prp.toml -j $(SIGNOFF_CORES) --early $(PRP_EARLY_NETLIST)

# Whole sign-off, partition first
signoff: signoff-prp_corr signoff-prp

signoff-prp_corr:
	$(SIGNOFF) run signoff/prp_corr.toml -j $(SIGNOFF_CORES)

signoff-prp: signoff-prp_corr
	$(SIGNOFF) run signoff/prp.toml -j $(SIGNOFF_CORES)

# Continuous integration
ci test: model-test check-cases bench early-prp flow-ci early-prp_corr check-floorplan
