# Scan shift simulation of each placed level, on the netlist of its placed database
SCAN_SIM = $(PYTHON) scripts/scan_shift_sim
SCAN_CHAINS_prp_corr = build/prp_corr/reports/ihp-sg13g2/prp_corr/base/scan_chains.rpt
SCAN_CHAINS_prp = build/prp/reports/ihp-sg13g2/prp/base/scan_chains.rpt

.PHONY: scan-sim scan-sim-prp_corr scan-sim-prp scan-sim-test

scan-sim: scan-sim-prp_corr scan-sim-prp scan-sim-test

scan-sim-prp_corr: place-prp_corr
	$(SCAN_SIM) --odb $(RESULTS_prp_corr)/3_place.odb --report $(SCAN_CHAINS_prp_corr) --work build/scan/prp_corr

# The partition's chains run through all four instances, so its netlist comes in as well
scan-sim-prp: place-prp scan-sim-prp_corr
	$(SCAN_SIM) --odb $(RESULTS_prp)/3_place.odb --block build/scan/prp_corr/prp_corr.v \
	  --report $(SCAN_CHAINS_prp) --report $(SCAN_CHAINS_prp_corr) --work build/scan/prp

# A chain broken in a copy of the partition's netlist must fail
scan-sim-test: scan-sim-prp_corr
	$(PYTHON) tests/scan/test_broken_chain.py --netlist build/scan/prp_corr/prp_corr.v \
	  --report $(SCAN_CHAINS_prp_corr) --work build/scan/broken_chain
