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
        check-outline-prp flat-timing-prp idle-breakdown-prp \
        $(if $(filter 6_final,$(CHECK_STAGE)),$(addprefix antenna-gds-,$(CHECK_LEVELS)))

# Antenna ratios of each level's GDS, with the metal and gates inside its
# macros, which check_antennas does not see (scripts/antenna_gds). It reads
# the GDS, so it joins the checks at 6_final only.
.PHONY: $(addprefix antenna-gds-,$(CHECK_LEVELS))
$(addprefix antenna-gds-,$(CHECK_LEVELS)): antenna-gds-%:
	@mkdir -p $(CHECK_DIR)/$*
	set -o pipefail; scripts/antenna_gds $(CHECK_RESULTS_$*)/6_final.gds $* $(CHECK_DIR)/$*/antenna_gds 2>&1 \
	  | tee $(CHECK_DIR)/$*/antenna_gds.log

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

# Idle power of the top by line of its budget, on the activity that
# idle-power-prp left in the work folder
.PHONY: idle-breakdown-prp
idle-breakdown-prp: idle-power-prp
	@mkdir -p $(CHECK_DIR)/prp
	set -o pipefail; POWER_DB=$(CHECK_RESULTS_prp)/$(CHECK_STAGE).odb POWER_SDC=constraints/prp_func.sdc \
	  POWER_IDLE_SAIF=$(CHECK_DIR)/power/$(IDLE_POWER_SCOPE_prp)/idle.saif \
	  POWER_WORKLOAD_SAIF=$(CHECK_DIR)/power/$(IDLE_POWER_SCOPE_prp)/workload.saif PARTITION_VIEWS=$(CHECK_VIEWS) \
	  $(CHECK_OPENROAD) scripts/idle_breakdown.tcl 2>&1 | tee $(CHECK_DIR)/prp/idle_breakdown_$(CHECK_STAGE).log

# Flat timing, one session a mode and corner, on netlists written from each
# level's database. After routing each session reads sign-off's extraction of
# its own corner; before it one SPEF estimated from placement serves both.
FLAT_CORNERS = slow_1p08V_125C fast_1p32V_m40C
FLAT_SIGNOFF_prp_corr ?= build/signoff/prp_corr
FLAT_SIGNOFF_prp ?= build/signoff/prp
FLAT_prp_corr = $(CHECK_DIR)/flat/prp_corr_$(CHECK_STAGE)
FLAT_prp = $(CHECK_DIR)/flat/prp_$(CHECK_STAGE)
ifeq ($(CHECK_STAGE),6_final)
FLAT_SPEF_prp_corr = $(FLAT_SIGNOFF_prp_corr)/parasitics/$$corner.spef
FLAT_SPEF_prp = $(FLAT_SIGNOFF_prp)/parasitics/$$corner.spef
FLAT_PARASITICS = extracted by sign-off at this corner
else
FLAT_SPEF_prp_corr = $(FLAT_prp_corr).spef
FLAT_SPEF_prp = $(FLAT_prp).spef
FLAT_PARASITICS = estimated from placement, one SPEF for both corners
endif

$(CHECK_DIR)/flat/prp_corr_%.v: $(CHECK_RESULTS_prp_corr)/%.odb
	@mkdir -p $(@D)
	FLAT_DB=$< FLAT_NETLIST=$@ FLAT_SPEF=$(if $(filter 6_final,$*),,$(@:.v=.spef)) \
	  $(CHECK_OPENROAD) scripts/flat_timing.tcl > $(@:.v=.log) 2>&1 || { cat $(@:.v=.log); rm -f $@; exit 1; }

$(CHECK_DIR)/flat/prp_%.v: $(CHECK_RESULTS_prp)/%.odb
	@mkdir -p $(@D)
	FLAT_DB=$< FLAT_NETLIST=$@ FLAT_SPEF=$(if $(filter 6_final,$*),,$(@:.v=.spef)) \
	  $(CHECK_OPENROAD) scripts/flat_timing.tcl > $(@:.v=.log) 2>&1 || { cat $(@:.v=.log); rm -f $@; exit 1; }

# A session passes only with its last line; a crash leaves none.
flat-timing-prp: $(FLAT_prp_corr).v $(FLAT_prp).v
	@mkdir -p $(CHECK_DIR)/prp
	@status=0; \
	for mode in func shift; do \
	  for corner in $(FLAT_CORNERS); do \
	    log=$(CHECK_DIR)/prp/flat_timing_$(CHECK_STAGE)_$${mode}_$$corner.log; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=constraints/prp_$$mode.sdc \
	      FLAT_TOP=$(FLAT_prp).v FLAT_TOP_SPEF=$(FLAT_SPEF_prp) \
	      FLAT_PARTITION=$(FLAT_prp_corr).v FLAT_PARTITION_SPEF=$(FLAT_SPEF_prp_corr) \
	      FLAT_PARASITICS="$(FLAT_PARASITICS)" $(CHECK_STA) scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	    grep -E '^(flat_timing|mode |func |shift |FAIL)' $$log || echo "FAIL no table in $$log"; \
	    grep -q "^flat_timing $$mode $$corner: passed$$" $$log || status=1; \
	  done; \
	done; \
	if [ $$status -ne 0 ]; then echo "flat_timing: FAIL"; else echo "flat_timing: passed"; fi; \
	exit $$status

# Four-state reset on the RTL
$(addprefix four-state-,$(CHECK_LEVELS)): four-state-%:
	FOUR_STATE_WORK=$(CHECK_DIR)/four_state scripts/four_state_sim $*

# Each check against a bad input
checks-test: idle-power-test
	bash tests/checks/run.sh
	bash tests/checks/recovery/run.sh
	bash tests/eco_routed/run.sh

idle-power-test:
	bash tests/idle_power/run.sh

# Area, hold, clock, power and slack figures of the build that CHECK_DIR lies
# in, beside an earlier build of the same layout when RECOVERY_BEFORE is set.
# It reads the reports of make checks CHECK_STAGE=6_final, make hold-closure
# and sign-off, so those must have run on both builds.
RECOVERY_BUILD ?= $(patsubst %/,%,$(dir $(CHECK_DIR)))
RECOVERY_BEFORE ?=
# An earlier report of the script and its column, for an earlier build no longer at hand
RECOVERY_BEFORE_REPORT ?=
RECOVERY_BEFORE_COLUMN ?= Before
RECOVERY_OUT ?= $(CHECK_DIR)/recovery_figures.rst

.PHONY: recovery-figures
recovery-figures:
	@mkdir -p $(dir $(RECOVERY_OUT))
	@status=0; \
	$(PYTHON) scripts/recovery_figures.py $(RECOVERY_BUILD) $(if $(RECOVERY_BEFORE),--before $(RECOVERY_BEFORE)) \
	  $(if $(RECOVERY_BEFORE_REPORT),--before-report $(RECOVERY_BEFORE_REPORT) --before-column $(RECOVERY_BEFORE_COLUMN)) \
	  > $(RECOVERY_OUT) || status=$$?; \
	cat $(RECOVERY_OUT); \
	exit $$status
