# Proof of the timing exceptions that start and end on one clock, on the
# placed databases of both levels
PYTHON ?= python3
PROOF_STAGE ?= 3_place
PROOF_DIR ?= build/proof
PROOF_DB_prp_corr ?= build/prp_corr/results/ihp-sg13g2/prp_corr/base/$(PROOF_STAGE).odb
PROOF_DB_prp ?= build/prp/results/ihp-sg13g2/prp/base/$(PROOF_STAGE).odb
PROOF_VIEWS ?= build/prp_corr/views

.PHONY: exception-proof exception-proof-test

exception-proof:
	$(PYTHON) scripts/exception_proof --db prp_corr=$(PROOF_DB_prp_corr) --db prp=$(PROOF_DB_prp) \
	  --views $(PROOF_VIEWS) --work $(PROOF_DIR)/$(PROOF_STAGE)

# The proof on bad copies of the netlists, each of which must fail
exception-proof-test:
	PYTHON=$(PYTHON) PROOF_CORR_DB=$(PROOF_DB_prp_corr) PROOF_TOP_DB=$(PROOF_DB_prp) PROOF_VIEWS=$(PROOF_VIEWS) \
	  PROOF_TEST_DIR=$(PROOF_DIR)/test bash tests/exception_proof/run.sh
