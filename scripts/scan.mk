# Scan shift simulation of each level, on the netlist of its placed or final database
SCAN_SIM = $(PYTHON) scripts/scan_shift_sim
SCAN_STAGE ?= 3_place
SCAN_STEP = $(if $(filter 6_final,$(SCAN_STAGE)),final,place)
SCAN_WORK = build/scan/$(SCAN_STAGE)
SCAN_CHAINS_prp_corr = build/prp_corr/reports/ihp-sg13g2/prp_corr/base/scan_chains.rpt
SCAN_CHAINS_prp = build/prp/reports/ihp-sg13g2/prp/base/scan_chains.rpt

.PHONY: scan-sim scan-sim-prp_corr scan-sim-prp scan-sim-test

scan-sim: scan-sim-prp_corr scan-sim-prp scan-sim-test

scan-sim-prp_corr: $(SCAN_STEP)-prp_corr
	$(SCAN_SIM) --odb $(RESULTS_prp_corr)/$(SCAN_STAGE).odb --report $(SCAN_CHAINS_prp_corr) --work $(SCAN_WORK)/prp_corr

# The partition's chains run through all four instances, so its netlist comes in as well
scan-sim-prp: $(SCAN_STEP)-prp scan-sim-prp_corr
	$(SCAN_SIM) --odb $(RESULTS_prp)/$(SCAN_STAGE).odb --block $(SCAN_WORK)/prp_corr/prp_corr.v \
	  --report $(SCAN_CHAINS_prp) --report $(SCAN_CHAINS_prp_corr) --work $(SCAN_WORK)/prp

# A chain broken in a copy of the partition's netlist must fail
scan-sim-test: scan-sim-prp_corr
	$(PYTHON) tests/scan/test_broken_chain.py --netlist $(SCAN_WORK)/prp_corr/prp_corr.v \
	  --report $(SCAN_CHAINS_prp_corr) --work $(SCAN_WORK)/broken_chain
