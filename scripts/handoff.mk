# Hand-off views of prp_corr and prp from the final routed databases
HANDOFF_DIR ?= build/handoff
HANDOFF_LEVELS := prp_corr prp
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typ fast
HANDOFF_PYTHON ?= python3
HANDOFF_KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads 1 -exit
HANDOFF_RUN = $(HANDOFF_PYTHON) scripts/handoff_manifest.py run

# Inputs of each level
HANDOFF_RESULTS_prp_corr ?= build/prp_corr/results/ihp-sg13g2/prp_corr/base
HANDOFF_RESULTS_prp ?= build/prp/results/ihp-sg13g2/prp/base
HANDOFF_PARASITICS_prp_corr ?= build/signoff/prp_corr/parasitics
HANDOFF_PARASITICS_prp ?= build/signoff/prp/parasitics
HANDOFF_VIEWS ?= build/prp_corr/views
corner_name = $(patsubst slow,slow_1p08V_125C,$(patsubst typ,typ_1p20V_25C,$(patsubst fast,fast_1p32V_m40C,$(1))))

# The partition's functional models come from the constraints of the views
# that the top reads, which leave scan_mode free so that one model carries the
# functional and the scan arcs. Every other model comes from its mode's
# constraints with the driver kept off the clock ports and no output load
# (scripts/handoff_sdc.py).
HANDOFF_SDC_prp_corr := prp_corr_func.sdc prp_corr_shift.sdc prp_corr_views.sdc prp_corr_shift_model.sdc
HANDOFF_SDC_prp := prp_func.sdc prp_shift.sdc prp_crossings.sdc prp_func_model.sdc prp_shift_model.sdc
HANDOFF_MODEL_SDC_prp_corr_func := prp_corr_views.sdc
HANDOFF_MODEL_SDC_prp_corr_shift := prp_corr_shift_model.sdc
HANDOFF_MODEL_SDC_prp_func := prp_func_model.sdc
HANDOFF_MODEL_SDC_prp_shift := prp_shift_model.sdc

# Obstructions that each abstract must carry. The top assumes the partition
# blocked over its whole outline on every layer that the partition uses, and
# the top is blocked likewise for the chip.
HANDOFF_OBSTRUCT_prp_corr := --obstruct Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 --whole-outline
HANDOFF_OBSTRUCT_prp := --obstruct Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 --whole-outline

HANDOFF_ESTIMATE_prp := "Every figure of prp_*.lib is an estimate, because the four partitions are timed through their Liberty views."

.PHONY: handoff handoff-compare handoff-test $(addprefix handoff-,$(HANDOFF_LEVELS))

handoff: $(addprefix handoff-,$(HANDOFF_LEVELS)) handoff-compare

handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/,$(1).gds $(1).lef $(1)_pins.txt $(1).v $(1)_pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(call corner_name,$(corner)).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(mode)_$(call corner_name,$(corner)).lib)) \
  $(addprefix sdc/,$(HANDOFF_SDC_$(1))))

define handoff_level
handoff-$(1): $(HANDOFF_DIR)/$(1)/manifest.json

$(HANDOFF_DIR)/$(1)/manifest.json: $(call handoff_files,$(1))
	$(HANDOFF_PYTHON) scripts/handoff_manifest.py write $(HANDOFF_DIR)/$(1) $$@ --level $(1) \
	  --expect $(patsubst $(HANDOFF_DIR)/$(1)/%,%,$(call handoff_files,$(1))) \
	  $(if $(HANDOFF_ESTIMATE_$(1)),--estimate $(HANDOFF_ESTIMATE_$(1)))

# Layout
$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_RESULTS_$(1))/6_final.gds
	mkdir -p $$(@D)
	$(HANDOFF_RUN) --records $$(@D)/records --database $$< $$@ -- \
	  $(HANDOFF_KLAYOUT_PYTHON) scripts/handoff_gds.py $$< $$@ --top $(1) \
	  --merge $(HANDOFF_GDS_MERGE_$(1))
	cat $$(@D)/records/$(1).gds.log

# Netlists, pins and abstract
$(HANDOFF_DIR)/$(1)/$(1).v: $(HANDOFF_RESULTS_$(1))/6_final.odb
	mkdir -p $$(@D)
	$(HANDOFF_RUN) --records $$(@D)/records --database $$< $$@ -- \
	  env HANDOFF_DB=$$< HANDOFF_WRITE=verilog HANDOFF_OUTPUT=$$@ $(HANDOFF_OPENROAD) scripts/handoff_db.tcl

$(HANDOFF_DIR)/$(1)/$(1)_pg.v: $(HANDOFF_RESULTS_$(1))/6_final.odb
	mkdir -p $$(@D)
	$(HANDOFF_RUN) --records $$(@D)/records --database $$< $$@ -- \
	  env HANDOFF_DB=$$< HANDOFF_WRITE=verilog_pg HANDOFF_OUTPUT=$$@ $(HANDOFF_OPENROAD) scripts/handoff_db.tcl

$(HANDOFF_DIR)/$(1)/records/$(1)_database_pins.txt: $(HANDOFF_RESULTS_$(1))/6_final.odb
	mkdir -p $$(@D)
	HANDOFF_DB=$$< HANDOFF_WRITE=pins HANDOFF_OUTPUT=$$@ $(HANDOFF_OPENROAD) scripts/handoff_db.tcl > $$@.log 2>&1 \
	  || { cat $$@.log; exit 1; }

$(HANDOFF_DIR)/$(1)/$(1)_pins.txt: $(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/records/$(1)_database_pins.txt
	$(HANDOFF_RUN) --records $$(@D)/records --database $(HANDOFF_RESULTS_$(1))/6_final.odb $$@ -- \
	  $(HANDOFF_PYTHON) scripts/handoff_lef.py $$^ $$@ $(HANDOFF_OBSTRUCT_$(1))
	cat $$(@D)/records/$(1)_pins.txt.log

# Parasitics of sign-off's extraction, one file a corner
$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF_DIR)/$(1)/$(1)_$(call corner_name,$(corner)).spef: $(HANDOFF_PARASITICS_$(1))/$(call corner_name,$(corner)).spef
	mkdir -p $$(@D)
	$(HANDOFF_RUN) --records $$(@D)/records --database $$< $$@ -- cp $$< $$@
)

# Constraints
$(foreach sdc,$(filter-out %_model.sdc,$(HANDOFF_SDC_$(1))),
$(HANDOFF_DIR)/$(1)/sdc/$(sdc): constraints/$(sdc)
	mkdir -p $$(@D)
	$(HANDOFF_RUN) --records $(HANDOFF_DIR)/$(1)/records --database $$< $$@ -- cp $$< $$@
)
$(foreach mode,$(HANDOFF_MODES),
$(HANDOFF_DIR)/$(1)/sdc/$(1)_$(mode)_model.sdc: constraints/$(1)_$(mode).sdc scripts/handoff_sdc.py
	mkdir -p $$(@D)
	$(HANDOFF_RUN) --records $(HANDOFF_DIR)/$(1)/records --database $$< $$@ -- \
	  $(HANDOFF_PYTHON) scripts/handoff_sdc.py $$< $$@
)

# Timing models, one corner and mode a session
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF_DIR)/$(1)/$(1)_$(mode)_$(call corner_name,$(corner)).lib: $(HANDOFF_RESULTS_$(1))/6_final.odb \
  $(HANDOFF_PARASITICS_$(1))/$(call corner_name,$(corner)).spef $(addprefix $(HANDOFF_DIR)/$(1)/sdc/,$(HANDOFF_SDC_$(1))) \
  $(if $(filter prp,$(1)),$(HANDOFF_VIEWS)/prp_corr_$(corner).lib) scripts/handoff_model.tcl
	$(HANDOFF_RUN) --records $$(@D)/records \
	  --database $(HANDOFF_RESULTS_$(1))/6_final.odb --database $(HANDOFF_PARASITICS_$(1))/$(call corner_name,$(corner)).spef \
	  --database constraints/$(patsubst %_model.sdc,%.sdc,$(HANDOFF_MODEL_SDC_$(1)_$(mode))) \
	  $(if $(filter prp,$(1)),--database $(HANDOFF_VIEWS)/prp_corr_$(corner).lib) $$@ -- \
	  env HANDOFF_CORNER=$(corner) HANDOFF_DB=$(HANDOFF_RESULTS_$(1))/6_final.odb \
	    HANDOFF_SPEF=$(HANDOFF_PARASITICS_$(1))/$(call corner_name,$(corner)).spef \
	    HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/sdc/$(HANDOFF_MODEL_SDC_$(1)_$(mode)) \
	    HANDOFF_PARTITION_VIEWS=$(HANDOFF_VIEWS) HANDOFF_LIB=$$@ \
	    $(HANDOFF_OPENROAD) scripts/handoff_model.tcl
))
endef

# The partition's abstract is the one that the top was built on, checked
# against the partition's database. The top's is written from its own.
$(HANDOFF_DIR)/prp_corr/prp_corr.lef: $(HANDOFF_VIEWS)/prp_corr.lef $(HANDOFF_RESULTS_prp_corr)/6_final.odb
	mkdir -p $(@D)
	$(HANDOFF_RUN) --records $(@D)/records --database $< $@ -- cp $< $@

$(HANDOFF_DIR)/prp/prp.lef: $(HANDOFF_RESULTS_prp)/6_final.odb
	mkdir -p $(@D)
	$(HANDOFF_RUN) --records $(@D)/records --database $< $@ -- \
	  env HANDOFF_DB=$< HANDOFF_WRITE=lef HANDOFF_OUTPUT=$@ $(HANDOFF_OPENROAD) scripts/handoff_db.tcl

# Layouts that can supply cells missing from the top's GDS
HANDOFF_SRAM_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds
HANDOFF_GDS_MERGE_prp = $(HANDOFF_RESULTS_prp_corr)/6_final.gds \
  $(addprefix $(HANDOFF_SRAM_GDS)/,$(addsuffix .gds,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
  RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist))
HANDOFF_GDS_MERGE_prp_corr = $(HANDOFF_SRAM_GDS)/RM_IHPSG13_1P_512x64_c2_bm_bist.gds

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# Missing inputs stop the build instead of being skipped
$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_RESULTS_$(level))/6_final.odb $(HANDOFF_RESULTS_$(level))/6_final.gds \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PARASITICS_$(level))/$(call corner_name,$(corner)).spef)) \
  $(HANDOFF_VIEWS)/prp_corr.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/prp_corr_$(corner).lib):
	@echo "FAIL missing input $@"
	@exit 1

# The top's models against the top's own timing, at one mode and two corners
HANDOFF_COMPARE_MODE ?= func
HANDOFF_COMPARE_CORNERS ?= slow fast
HANDOFF_TOLERANCE_NS ?= 0.020
HANDOFF_COMPARE = $(HANDOFF_DIR)/prp/compare

handoff-compare: $(foreach corner,$(HANDOFF_COMPARE_CORNERS),$(HANDOFF_COMPARE)/$(HANDOFF_COMPARE_MODE)_$(corner).txt)

$(HANDOFF_COMPARE)/%.txt: $(HANDOFF_DIR)/prp/manifest.json scripts/handoff_compare scripts/handoff_compare.tcl
	mkdir -p $(@D)
	scripts/handoff_compare $(HANDOFF_DIR)/prp $(firstword $(subst _, ,$*)) $(lastword $(subst _, ,$*)) \
	  $(HANDOFF_VIEWS) $(HANDOFF_TOLERANCE_NS) $@

handoff-test: $(HANDOFF_DIR)/prp/manifest.json
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_VIEWS=$(HANDOFF_VIEWS) bash tests/handoff/run.sh
	TABLES_DIR=$(INTEGRATION_TABLES_DIR) bash tests/handoff/tables/run.sh

# Build-figure tables of the integration notes, one file a table. The pin
# tables and the top's placement come from each level's database, every other
# table from the reports of the build, and the files replace doc/tables only
# once all of them are written. INTEGRATION_RELEASE names the release, whose
# record runs/release-NAME.rst must give the build's commit.
INTEGRATION_TABLES_DIR ?= build/handoff/tables
INTEGRATION_DOC_DIR ?= doc/tables
INTEGRATION_BUILD ?= build
INTEGRATION_RELEASE ?=

.PHONY: integration-tables

integration-tables: $(HANDOFF_RESULTS_prp_corr)/6_final.odb $(HANDOFF_RESULTS_prp)/6_final.odb \
  scripts/integration_tables.tcl scripts/integration_doc.py
	mkdir -p $(INTEGRATION_TABLES_DIR)
	rm -rf $(addprefix $(INTEGRATION_TABLES_DIR)/,$(addsuffix _pins.rst,$(HANDOFF_LEVELS)) prp_placement.txt doc)
	$(foreach level,$(HANDOFF_LEVELS),TABLES_LEVEL=$(level) TABLES_DB=$(HANDOFF_RESULTS_$(level))/6_final.odb \
	  TABLES_OUTPUT=$(INTEGRATION_TABLES_DIR)/$(level)_pins.rst \
	  $(if $(filter prp,$(level)),TABLES_PLACEMENT=$(INTEGRATION_TABLES_DIR)/prp_placement.txt) \
	  $(HANDOFF_OPENROAD) scripts/integration_tables.tcl \
	  > $(INTEGRATION_TABLES_DIR)/$(level)_pins.log 2>&1 || { cat $(INTEGRATION_TABLES_DIR)/$(level)_pins.log; exit 1; };)
	$(HANDOFF_PYTHON) scripts/integration_doc.py $(INTEGRATION_BUILD) --tables $(INTEGRATION_TABLES_DIR) \
	  --out $(INTEGRATION_TABLES_DIR)/doc --compare $(HANDOFF_COMPARE_MODE) $(HANDOFF_COMPARE_CORNERS) \
	  $(if $(INTEGRATION_RELEASE),--release $(INTEGRATION_RELEASE))
	mkdir -p $(INTEGRATION_DOC_DIR)
	rm -f $(INTEGRATION_DOC_DIR)/*.rst
	cp $(INTEGRATION_TABLES_DIR)/doc/*.rst $(INTEGRATION_DOC_DIR)/
	git status --short -- $(INTEGRATION_DOC_DIR)
