# Physical flow of prp_corr and prp through placement, on OpenROAD-flow-scripts
FLOW_MK_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PRP_ROOT := $(abspath $(FLOW_MK_DIR)/..)
include $(FLOW_MK_DIR)/sources.mk

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Functional SDC of each level, and the partition's SDC for its timing views
PRP_CORR_SDC ?= $(PRP_ROOT)/constraints/prp_corr_func.sdc
PRP_SDC ?= $(PRP_ROOT)/constraints/prp_func.sdc
PRP_CROSSINGS_SDC ?= $(PRP_ROOT)/constraints/prp_crossings.sdc
PRP_CORR_VIEW_SDC ?= $(PRP_ROOT)/constraints/prp_corr_views.sdc

ORFS = $(MAKE) --no-print-directory -C $(PRP_ROOT) -f $(FLOW_HOME)/Makefile
ORFS_prp_corr = $(ORFS) DESIGN_CONFIG=$(PRP_ROOT)/flow/prp_corr/config.mk SDC_FILE=$(PRP_CORR_SDC)
ORFS_prp = $(ORFS) DESIGN_CONFIG=$(PRP_ROOT)/flow/prp/config.mk SDC_FILE=$(PRP_SDC)

STAGE = cd $(PRP_ROOT) && flow/stage.sh
STAMPS = build/stamps
RESULTS_prp_corr = build/prp_corr/results/ihp-sg13g2/prp_corr/base
RESULTS_prp = build/prp/results/ihp-sg13g2/prp/base

FLOW_COMMON = flow/common.mk flow/sources.mk flow/stage.sh
FLOORPLAN_COMMON = flow/tracks.tcl flow/fastroute.tcl flow/tapcell.tcl flow/scan_replace.tcl flow/post_pdn.tcl flow/clock_cells.tcl
PLACE_COMMON = flow/post_global_place.tcl flow/post_detail_place.tcl flow/supply_connect.tcl $(wildcard $(PRP_ROOT)/flow/scan_stitch.tcl)

.PHONY: synth-prp_corr floorplan-prp_corr place-prp_corr abstract-prp_corr \
        synth-prp floorplan-prp place-prp flow-images ci-prp_corr \
        check-floorplan-prp_corr check-floorplan-prp

# Partition
synth-prp_corr:
	$(STAGE) $(STAMPS)/prp_corr-synth.sha256 $(RESULTS_prp_corr)/1_synth.odb \
	  $(FLOW_COMMON) flow/synth.tcl flow/prp_corr/config.mk $(PRP_CORR_RTL:$(PRP_ROOT)/%=%) $(PRP_CORR_SDC) -- \
	  $(ORFS_prp_corr) do-yosys do-1_synth

floorplan-prp_corr: synth-prp_corr
	$(STAGE) $(STAMPS)/prp_corr-floorplan.sha256 $(RESULTS_prp_corr)/2_floorplan.odb \
	  $(STAMPS)/prp_corr-synth.sha256 $(FLOORPLAN_COMMON) $(wildcard $(PRP_ROOT)/flow/prp_corr/*) -- \
	  $(ORFS_prp_corr) do-floorplan

place-prp_corr: floorplan-prp_corr
	$(STAGE) $(STAMPS)/prp_corr-place.sha256 $(RESULTS_prp_corr)/3_place.odb \
	  $(STAMPS)/prp_corr-floorplan.sha256 $(PLACE_COMMON) -- \
	  $(ORFS_prp_corr) do-place

# Abstract of the placed partition, one corner a session
ABSTRACT = $(ORFS_prp_corr) VIEW_SDC_FILE=$(PRP_CORR_VIEW_SDC) RUN_SCRIPT=$(PRP_ROOT)/flow/abstract.tcl

abstract-prp_corr: place-prp_corr
	$(STAGE) $(STAMPS)/prp_corr-abstract.sha256 $(RESULTS_prp_corr)/prp_corr_typ.lib \
	  $(STAMPS)/prp_corr-place.sha256 flow/abstract.tcl $(PRP_CORR_VIEW_SDC) -- \
	  sh -c '$(ABSTRACT) CORNERS=slow RUN_LOG_NAME_STEM=abstract_slow run && \
	         $(ABSTRACT) CORNERS=fast RUN_LOG_NAME_STEM=abstract_fast run && \
	         $(ABSTRACT) CORNERS=typ RUN_LOG_NAME_STEM=abstract_typ run'

# Top, with the four partitions as the placed abstract. The top's SDC sources
# the crossing bounds from its own folder, and the flow reads it as a copy in
# the results folder, so the bounds go there too.
synth-prp: abstract-prp_corr
	$(STAGE) $(STAMPS)/prp-synth.sha256 $(RESULTS_prp)/1_synth.odb \
	  $(FLOW_COMMON) flow/synth.tcl flow/prp/config.mk $(PRP_RTL:$(PRP_ROOT)/%=%) $(PRP_SDC) \
	  $(PRP_CROSSINGS_SDC) $(STAMPS)/prp_corr-abstract.sha256 -- \
	  sh -c '$(ORFS_prp) do-yosys && cp $(PRP_CROSSINGS_SDC) $(RESULTS_prp)/ && $(ORFS_prp) do-1_synth'

floorplan-prp: synth-prp
	$(STAGE) $(STAMPS)/prp-floorplan.sha256 $(RESULTS_prp)/2_floorplan.odb \
	  $(STAMPS)/prp-synth.sha256 $(FLOORPLAN_COMMON) $(wildcard $(PRP_ROOT)/flow/prp/*) -- \
	  $(ORFS_prp) do-floorplan

place-prp: floorplan-prp
	$(STAGE) $(STAMPS)/prp-place.sha256 $(RESULTS_prp)/3_place.odb \
	  $(STAMPS)/prp-floorplan.sha256 $(PLACE_COMMON) -- \
	  $(ORFS_prp) do-place

# Placed levels against the plan's floorplan and scan targets
CHECK_FLOORPLAN = RUN_SCRIPT=$(PRP_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan run

check-floorplan-prp_corr: place-prp_corr
	$(ORFS_prp_corr) $(CHECK_FLOORPLAN)

check-floorplan-prp: place-prp
	$(ORFS_prp) $(CHECK_FLOORPLAN)

# Pictures of the placed levels
IMAGE = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(PRP_ROOT)/flow/image.tcl

flow-images: place-prp_corr place-prp
	IMAGE_ODB=$(PRP_ROOT)/$(RESULTS_prp_corr)/3_place.odb IMAGE_PNG=$(PRP_ROOT)/build/prp_corr/prp_corr_placed.png $(IMAGE)
	IMAGE_ODB=$(PRP_ROOT)/$(RESULTS_prp)/3_place.odb IMAGE_PNG=$(PRP_ROOT)/build/prp/prp_placed.png $(IMAGE)

# CI: the partition through global placement, failing on an unconstrained
# endpoint, an SDC object that matches nothing, an illegal macro or an
# unconnected supply
ci-prp_corr: floorplan-prp_corr
	$(STAGE) $(STAMPS)/prp_corr-ci.sha256 $(RESULTS_prp_corr)/3_3_place_gp.odb \
	  $(STAMPS)/prp_corr-floorplan.sha256 $(PLACE_COMMON) -- \
	  $(ORFS_prp_corr) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(ORFS_prp_corr) RUN_SCRIPT=$(PRP_ROOT)/flow/ci_check.tcl RUN_LOG_NAME_STEM=ci_check run

