# Project checks of both levels that the sign-off command does not make.
# They read the flow's databases at CHECK_STAGE (3_place, 4_cts or 6_final),
# build nothing of the flow, and fail on a database that is missing.
PYTHON ?= python3
CHECK_STAGE ?= 3_place
CHECK_DIR ?= build/checks
CHECK_RESULTS_prp_corr ?= build/prp_corr/results/ihp-sg13g2/prp_corr/base
CHECK_RESULTS_prp ?= build/prp/results/ihp-sg13g2/prp/base
CHECK_LOGS_prp_corr ?= build/prp_corr/logs/ihp-sg13g2/prp_corr/base
CHECK_LOGS_prp ?= build/prp/logs/ihp-sg13g2/prp/base
CHECK_OPENROAD = openroad -no_init -no_splash -threads 3 -exit
CHECK_STA = sta -no_init -no_splash -threads 3 -exit

# The top reads the partition through its timing views, as sign-off does
CHECK_VIEWS ?= build/prp_corr/views

CHECK_LEVELS := prp_corr prp

.PHONY: checks checks-test \
        $(addprefix check-clocks-,$(CHECK_LEVELS)) $(addprefix check-hold-buffers-,$(CHECK_LEVELS)) \
        $(addprefix idle-power-,$(CHECK_LEVELS)) $(addprefix four-state-,$(CHECK_LEVELS)) \
        check-outline-prp flat-timing-prp

checks: $(addprefix check-clocks-,$(CHECK_LEVELS)) $(addprefix check-hold-buffers-,$(CHECK_LEVELS)) \
        $(addprefix idle-power-,$(CHECK_LEVELS)) $(addprefix four-state-,$(CHECK_LEVELS)) \
        check-outline-prp flat-timing-prp

# Insertion delay and skew, each mode at the slow and fast corners
$(addprefix check-clocks-,$(CHECK_LEVELS)): check-clocks-%:
	@mkdir -p $(CHECK_DIR)/$*
	@status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    log=$(CHECK_DIR)/$*/clocks_$(CHECK_STAGE)_$${mode}_$$corner.log; \
	    CHECK_DB=$(CHECK_RESULTS_$*)/$(CHECK_STAGE).odb CHECK_SDC=constraints/$*_$$mode.sdc \
	      CHECK_MODE=$$mode CHECK_CORNER=$$corner PARTITION_VIEWS=$(CHECK_VIEWS) \
	      $(CHECK_OPENROAD) scripts/check_clocks.tcl > $$log 2>&1 || status=1; \
	    grep -E '^(check_clocks|clock |clk_|FAIL)' $$log || echo "no table in $$log"; \
	  done; \
	done; \
	exit $$status

# Hold-buffer area against standard-cell area
$(addprefix check-hold-buffers-,$(CHECK_LEVELS)): check-hold-buffers-%:
	@mkdir -p $(CHECK_DIR)/$*
	set -o pipefail; CHECK_DB=$(CHECK_RESULTS_$*)/$(CHECK_STAGE).odb CHECK_LOGS=$(CHECK_LOGS_$*) \
	  $(CHECK_OPENROAD) scripts/check_hold_buffers.tcl 2>&1 | tee $(CHECK_DIR)/$*/hold_buffers_$(CHECK_STAGE).log

# Outline and channels of the top
check-outline-prp:
	@mkdir -p $(CHECK_DIR)/prp
	set -o pipefail; CHECK_DB=$(CHECK_RESULTS_prp)/$(CHECK_STAGE).odb \
	  $(CHECK_OPENROAD) scripts/check_outline.tcl 2>&1 | tee $(CHECK_DIR)/prp/outline_$(CHECK_STAGE).log

# Idle against full-load power, with the top bench's activity; the partition
# is the first instance
IDLE_POWER_SCOPE_prp_corr = dut/u_corr0
IDLE_POWER_SCOPE_prp = dut

# Both levels simulate in one work folder, so under make -j the second waits
# for the first: side by side, the two bench compiles overwrote each other.
$(addprefix idle-power-,$(CHECK_LEVELS)): idle-power-%:
	@mkdir -p $(CHECK_DIR)/$* $(CHECK_DIR)/power
	set -o pipefail; flock $(CHECK_DIR)/power.lock $(PYTHON) scripts/idle_power --db $(CHECK_RESULTS_$*)/$(CHECK_STAGE).odb \
	  --sdc constraints/$*_func.sdc --scope $(IDLE_POWER_SCOPE_$*) --partition-views $(CHECK_VIEWS) \
	  --work $(CHECK_DIR)/power 2>&1 | tee $(CHECK_DIR)/$*/idle_power_$(CHECK_STAGE).log

# Flat timing: the routed levels' own netlists and SPEF, or before routing a
# netlist and placement parasitics written from each database
ifeq ($(CHECK_STAGE),6_final)
FLAT_prp_corr = $(CHECK_RESULTS_prp_corr)/6_final
FLAT_prp = $(CHECK_RESULTS_prp)/6_final
FLAT_PARASITICS = extracted
else
FLAT_prp_corr = $(CHECK_DIR)/flat/prp_corr_$(CHECK_STAGE)
FLAT_prp = $(CHECK_DIR)/flat/prp_$(CHECK_STAGE)
FLAT_PARASITICS = estimated from placement
endif

$(CHECK_DIR)/flat/prp_corr_%.v: $(CHECK_RESULTS_prp_corr)/%.odb
	@mkdir -p $(@D)
	FLAT_DB=$< FLAT_NETLIST=$@ FLAT_SPEF=$(@:.v=.spef) $(CHECK_OPENROAD) scripts/flat_timing.tcl > $(@:.v=.log) 2>&1

$(CHECK_DIR)/flat/prp_%.v: $(CHECK_RESULTS_prp)/%.odb
	@mkdir -p $(@D)
	FLAT_DB=$< FLAT_NETLIST=$@ FLAT_SPEF=$(@:.v=.spef) $(CHECK_OPENROAD) scripts/flat_timing.tcl > $(@:.v=.log) 2>&1

flat-timing-prp: $(FLAT_prp_corr).v $(FLAT_prp).v
	@mkdir -p $(CHECK_DIR)/prp
	@status=0; \
	for mode in func shift; do \
	  log=$(CHECK_DIR)/prp/flat_timing_$(CHECK_STAGE)_$$mode.log; \
	  FLAT_MODE=$$mode FLAT_SDC=constraints/prp_$$mode.sdc FLAT_TOP=$(FLAT_prp).v FLAT_TOP_SPEF=$(FLAT_prp).spef \
	    FLAT_PARTITION=$(FLAT_prp_corr).v FLAT_PARTITION_SPEF=$(FLAT_prp_corr).spef FLAT_PARASITICS="$(FLAT_PARASITICS)" \
	    $(CHECK_STA) scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(flat_timing|mode |func |shift |FAIL)' $$log || echo "no table in $$log"; \
	done; \
	exit $$status

# Four-state reset on the RTL
$(addprefix four-state-,$(CHECK_LEVELS)): four-state-%:
	FOUR_STATE_WORK=$(CHECK_DIR)/four_state scripts/four_state_sim $*

# Each check against a bad input
checks-test: idle-power-test
	bash tests/checks/run.sh

idle-power-test:
	bash tests/idle_power/run.sh
