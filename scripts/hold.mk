# Hold by class of endpoint on the routed levels, both modes at the fast corner.
# They read sign-off's export and SPEF of each level (build/signoff/LEVEL), so
# sign-off's timing must have run on the build first.
HOLD_DIR ?= build/hold-closure
HOLD_LEVELS := prp_corr prp
HOLD_OPENROAD = openroad -no_init -no_splash -threads 4 -exit

.PHONY: hold-closure hold-closure-test $(addprefix hold-closure-,$(HOLD_LEVELS))

hold-closure: $(addprefix hold-closure-,$(HOLD_LEVELS))

$(addprefix hold-closure-,$(HOLD_LEVELS)): hold-closure-%:
	@mkdir -p $(HOLD_DIR)
	@status=0; \
	for mode in func shift; do \
	  log=$(HOLD_DIR)/$*_$$mode.log; \
	  HOLD_LEVEL=$* HOLD_MODE=$$mode PARTITION_VIEWS=build/prp_corr/views \
	    $(HOLD_OPENROAD) scripts/hold_closure.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(hold_closure|class |scan |reset |crossing |sram |partition |host_fe |rest |two-port|hold cells|delay cells|FAIL)' $$log \
	    || echo "no table in $$log"; \
	done; \
	exit $$status

# The script on bad inputs, each of which it must refuse
hold-closure-test:
	HOLD_TEST_DIR=$(HOLD_DIR)/test bash tests/hold_closure/run.sh
