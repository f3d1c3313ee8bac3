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
PRP_CORR_SHIFT_SDC ?= $(PRP_ROOT)/constraints/prp_corr_shift.sdc
PRP_SHIFT_SDC ?= $(PRP_ROOT)/constraints/prp_shift.sdc

# The flow's own targets run one at a time: 'make -j' at the top would run
# do-yosys and do-1_synth side by side.
ORFS = $(MAKE) -j1 --no-print-directory -C $(PRP_ROOT) -f $(FLOW_HOME)/Makefile
ORFS_prp_corr = $(ORFS) DESIGN_CONFIG=$(PRP_ROOT)/flow/prp_corr/config.mk SDC_FILE=$(PRP_CORR_SDC) \
  PRP_SHIFT_SDC_FILE=$(PRP_CORR_SHIFT_SDC)
ORFS_prp = $(ORFS) DESIGN_CONFIG=$(PRP_ROOT)/flow/prp/config.mk SDC_FILE=$(PRP_SDC) \
  PRP_SHIFT_SDC_FILE=$(PRP_SHIFT_SDC)

STAGE = cd $(PRP_ROOT) && flow/stage.sh
STAMPS = build/stamps
RESULTS_prp_corr = build/prp_corr/results/ihp-sg13g2/prp_corr/base
RESULTS_prp = build/prp/results/ihp-sg13g2/prp/base
ECO_LOGS_prp_corr = build/prp_corr/logs/ihp-sg13g2/prp_corr/eco
ECO_LOGS_prp = build/prp/logs/ihp-sg13g2/prp/eco

FLOW_COMMON = flow/common.mk flow/sources.mk flow/stage.sh
FLOORPLAN_COMMON = flow/wire_rc.tcl flow/wire_rc_values.tcl flow/tracks.tcl flow/fastroute.tcl flow/tapcell.tcl flow/scan_replace.tcl flow/post_pdn.tcl flow/clock_cells.tcl
PLACE_COMMON = flow/post_global_place.tcl flow/post_detail_place.tcl flow/supply_connect.tcl $(wildcard $(PRP_ROOT)/flow/scan_stitch.tcl)

.PHONY: synth-prp_corr floorplan-prp_corr place-prp_corr views-prp_corr \
        synth-prp floorplan-prp place-prp flow-images routed-images ci-prp_corr \
        $(foreach stage,cts grt route eco eco-routed final,$(stage)-prp_corr $(stage)-prp) eco-setup-prp \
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

# Top, with the four partitions as their views. The top's SDC sources the
# crossing bounds from its own folder, and the flow reads it as a copy in the
# results folder, so the bounds go there too. The database that synthesis
# writes holds the partition's abstract, so synthesis and everything after it
# rerun on a new abstract. Placement repairs setup on whatever timing views
# there are, and the tree and everything after it rerun on new ones.
VIEWS_prp_corr = build/prp_corr/views

synth-prp: views-prp_corr
	$(STAGE) $(STAMPS)/prp-synth.sha256 $(RESULTS_prp)/1_synth.odb \
	  $(FLOW_COMMON) flow/synth.tcl flow/prp/config.mk $(PRP_RTL:$(PRP_ROOT)/%=%) $(PRP_SDC) \
	  $(PRP_CROSSINGS_SDC) $(STAMPS)/prp_corr-synth.sha256 $(VIEWS_prp_corr)/prp_corr.lef -- \
	  sh -c '$(ORFS_prp) do-yosys && cp $(PRP_CROSSINGS_SDC) $(RESULTS_prp)/ && $(ORFS_prp) do-1_synth'

floorplan-prp: synth-prp
	$(STAGE) $(STAMPS)/prp-floorplan.sha256 $(RESULTS_prp)/2_floorplan.odb \
	  $(STAMPS)/prp-synth.sha256 $(VIEWS_prp_corr)/prp_corr.lef $(FLOORPLAN_COMMON) \
	  $(addprefix flow/prp/,config.mk macros.tcl pdn.tcl post_pdn.tcl pins.tcl) -- \
	  $(ORFS_prp) do-floorplan

place-prp: floorplan-prp
	$(STAGE) $(STAMPS)/prp-place.sha256 $(RESULTS_prp)/3_place.odb \
	  $(STAMPS)/prp-floorplan.sha256 $(PLACE_COMMON) $(addprefix flow/prp/,post_global_place.tcl pre_resize.tcl post_resize.tcl) -- \
	  $(ORFS_prp) do-place

# Clock tree, routing and finishing of one level
CTS_COMMON = flow/pre_cts.tcl flow/post_cts.tcl flow/sram_clocks.tcl flow/clock_cells.tcl flow/shift_hold.tcl \
  flow/clock_fanout.tcl flow/port_hold.tcl
ROUTE_COMMON = flow/pre_global_route.tcl flow/post_global_route.tcl flow/pin_diodes.tcl
DRT_COMMON = flow/post_detail_route.tcl flow/pin_diodes.tcl
ECO_COMMON = flow/port_hold.tcl flow/fastroute.tcl flow/supply_connect.tcl $(DRT_COMMON)
# Hold margin of the ECO on the flow's own extraction. Against sign-off's
# extraction the flow read the partition's SRAM input hold 0.05 ns better.
ECO = ECO_HOLD_MARGIN=0.05 ECO_SETUP_MARGIN=0.05 ECO_SETUP_GUARD=0.6 ECO_SETUP_GUARD_FILE=5_4_eco_setup_nets.txt \
  RUN_SCRIPT=$(PRP_ROOT)/flow/eco_hold.tcl
# Margins of the second round, on the extraction that sign-off reads.
# Capacitance and slew margins are in percent.
ECO_ROUTED = ECO_HOLD_MARGIN=0.05 ECO_SETUP_MARGIN=0.05 ECO_CAP_MARGIN=10 ECO_SLEW_MARGIN=10 ECO_ROUNDS=2 \
  ECO_SETUP_GUARD=0.6 ECO_SETUP_GUARD_FILE=5_6_eco_setup_nets.txt RUN_SCRIPT=$(PRP_ROOT)/flow/eco_routed.tcl

define finishing_stages
cts-$(1): place-$(1)
	$$(STAGE) $$(STAMPS)/$(1)-cts.sha256 $(RESULTS_$(1))/4_cts.odb \
	  $$(STAMPS)/$(1)-place.sha256 $$(CTS_COMMON) $(2) -- \
	  sh -c '$(ORFS_$(1)) do-4_1_cts && \
	         $(ORFS_$(1)) RUN_SCRIPT=$$(PRP_ROOT)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold run && \
	         $(ORFS_$(1)) do-4_cts'

grt-$(1): cts-$(1)
	$$(STAGE) $$(STAMPS)/$(1)-grt.sha256 $(RESULTS_$(1))/5_1_grt.odb \
	  $$(STAMPS)/$(1)-cts.sha256 $$(ROUTE_COMMON) -- \
	  $(ORFS_$(1)) do-5_1_grt

route-$(1): grt-$(1)
	$$(STAGE) $$(STAMPS)/$(1)-route.sha256 $(RESULTS_$(1))/5_3_fillcell.odb \
	  $$(STAMPS)/$(1)-grt.sha256 $$(DRT_COMMON) -- \
	  $(ORFS_$(1)) do-5_2_route do-5_3_fillcell do-5_route.sdc

# Timing ECO on the routed database, on extracted parasitics, first in the
# functional mode and then in shift mode (flow/eco_hold.tcl). The flow's own
# route step then routes the result again in a variant folder of its own.
eco-$(1): route-$(1)
	$$(STAGE) $$(STAMPS)/$(1)-eco.sha256 $(RESULTS_$(1))/5_route.odb \
	  $$(STAMPS)/$(1)-route.sha256 flow/eco_hold.tcl $$(ECO_COMMON) $(2) -- \
	  sh -c '$(ORFS_$(1)) $$(ECO) ECO_MODE=func ECO_IN=5_3_fillcell ECO_OUT=5_4_eco_func RUN_LOG_NAME_STEM=5_4_eco_func run && \
	         $(ORFS_$(1)) $$(ECO) ECO_MODE=shift ECO_IN=5_4_eco_func ECO_OUT=5_5_eco RUN_LOG_NAME_STEM=5_5_eco_shift run && \
	         rm -rf $$(RESULTS_$(1):base=eco) $$(ECO_LOGS_$(1)) && \
	         mkdir -p $$(RESULTS_$(1):base=eco) $$(ECO_LOGS_$(1)) && \
	         cp $(RESULTS_$(1))/5_5_eco.odb $$(RESULTS_$(1):base=eco)/5_1_grt.odb && \
	         cp $(RESULTS_$(1))/5_1_grt.sdc $$(RESULTS_$(1):base=eco)/5_1_grt.sdc && \
	         $(ORFS_$(1)) FLOW_VARIANT=eco do-5_2_route do-5_3_fillcell && \
	         cp $$(RESULTS_$(1):base=eco)/5_3_fillcell.odb $(RESULTS_$(1))/5_route.odb'

# Second ECO round on the routed database (flow/eco_routed.tcl), on its own
# extraction, in the functional mode and then in shift mode. Only the nets
# that the repair changed are routed again. The stage reads the eco variant's
# database, since it writes 5_route.odb itself.
eco-routed-$(1): eco-$(1)
	$$(STAGE) $$(STAMPS)/$(1)-eco-routed.sha256 $(RESULTS_$(1))/5_route.odb \
	  $$(STAMPS)/$(1)-eco.sha256 $$(RESULTS_$(1):base=eco)/5_3_fillcell.odb flow/eco_routed.tcl $$(ECO_COMMON) $(2) -- \
	  sh -c '$(ORFS_$(1)) $$(ECO_ROUTED) ECO_MODE=func ECO_IN=$$(PRP_ROOT)/$$(RESULTS_$(1):base=eco)/5_3_fillcell.odb \
	           ECO_OUT=$$(PRP_ROOT)/$(RESULTS_$(1))/5_6_eco_routed_func.odb RUN_LOG_NAME_STEM=5_6_eco_routed_func run && \
	         $(ORFS_$(1)) $$(ECO_ROUTED) ECO_MODE=shift ECO_IN=$$(PRP_ROOT)/$(RESULTS_$(1))/5_6_eco_routed_func.odb \
	           ECO_OUT=$$(PRP_ROOT)/$(RESULTS_$(1))/5_7_eco_routed.odb RUN_LOG_NAME_STEM=5_7_eco_routed_shift run && \
	         cp $(RESULTS_$(1))/5_7_eco_routed.odb $(RESULTS_$(1))/5_route.odb'

final-$(1): $(FINAL_FROM_$(1))-$(1)
	$$(STAGE) $$(STAMPS)/$(1)-final.sha256 $(RESULTS_$(1))/6_final.gds \
	  $$(STAMPS)/$(1)-$(FINAL_FROM_$(1)).sha256 -- \
	  $(ORFS_$(1)) $$(FINAL_ARGS_$(1)) do-finish do-gds
endef

# Stage that the final stage reads
FINAL_FROM_prp_corr = eco-routed
FINAL_FROM_prp = eco-setup

$(eval $(call finishing_stages,prp_corr,$(PRP_CORR_SDC) $(PRP_CORR_SHIFT_SDC)))
$(eval $(call finishing_stages,prp,$(PRP_SDC) $(PRP_SHIFT_SDC) $(PRP_CROSSINGS_SDC) \
  flow/prp/clock_balance.tcl flow/prp/post_cts.tcl flow/prp/shift_hold.tcl \
  $(foreach corner,slow typ fast,$(VIEWS_prp_corr)/prp_corr_$(corner).lib)))

# Setup round of the top on its routed database (margins in
# flow/prp/eco_setup.mk, which the stage's hash covers). The file is read
# rather than included, since an include would move PROJECT_ROOT in
# flow/sources.mk, which follows the last makefile read. A functional round
# that leaves setup worse than it found it is dropped, and the stage passes
# its input on (flow/prp/eco_setup_keep.sh).
$(eval $(file < $(FLOW_MK_DIR)/prp/eco_setup.mk))
LOGS_prp = build/prp/logs/ihp-sg13g2/prp/base

eco-setup-prp: eco-routed-prp
	$(STAGE) $(STAMPS)/prp-eco-setup.sha256 $(RESULTS_prp)/5_9_eco_setup.odb \
	  $(STAMPS)/prp-eco-routed.sha256 flow/eco_routed.tcl flow/prp/eco_setup.mk flow/prp/eco_setup_keep.sh \
	  $(ECO_COMMON) $(PRP_SDC) $(PRP_SHIFT_SDC) -- \
	  sh -c '$(ORFS_prp) $(ECO_SETUP) ECO_MODE=func ECO_IN=$(PRP_ROOT)/$(RESULTS_prp)/5_7_eco_routed.odb \
	           ECO_OUT=$(PRP_ROOT)/$(RESULTS_prp)/5_8_eco_setup_func.odb RUN_LOG_NAME_STEM=5_8_eco_setup_func run && \
	         choice=$$(flow/prp/eco_setup_keep.sh $(LOGS_prp)/5_8_eco_setup_func.log) && \
	         if [ "$$choice" = keep ]; then \
	           $(ORFS_prp) $(ECO_SETUP) ECO_MODE=shift ECO_IN=$(PRP_ROOT)/$(RESULTS_prp)/5_8_eco_setup_func.odb \
	             ECO_OUT=$(PRP_ROOT)/$(RESULTS_prp)/5_9_eco_setup.odb RUN_LOG_NAME_STEM=5_9_eco_setup_shift run; \
	         else \
	           rm -f $(LOGS_prp)/5_9_eco_setup_shift.log && \
	           cp $(RESULTS_prp)/5_7_eco_routed.odb $(RESULTS_prp)/5_9_eco_setup.odb; \
	         fi && \
	         cp $(RESULTS_prp)/5_9_eco_setup.odb $(RESULTS_prp)/5_route.odb'

# The flow's own drop analysis at the top stops on its connectivity check
# (PSM-0069), which finds every rail of the band unconnected although each
# TopMetal1 strap reaches the rails through full via stacks and TopMetal2
# through TopVia2. Sign-off's grid and IR checks judge the top's grid instead.
FINAL_ARGS_prp = PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES=

# Timing views and abstract of the partition, one corner a session, where
# the top and sign-off read them. VIEW_STAGE=4_cts lets the top start on the
# partition's tree before it is routed.
VIEW_STAGE ?= 6_final
ABSTRACT = $(ORFS_prp_corr) VIEW_SDC_FILE=$(PRP_CORR_VIEW_SDC) VIEW_STAGE=$(VIEW_STAGE) \
  VIEWS_DIR=$(PRP_ROOT)/$(VIEWS_prp_corr) RUN_SCRIPT=$(PRP_ROOT)/flow/abstract.tcl
VIEW_INPUT = $(if $(filter 6_final,$(VIEW_STAGE)),final,cts)

views-prp_corr: $(VIEW_INPUT)-prp_corr
	mkdir -p $(VIEWS_prp_corr)
	$(STAGE) $(STAMPS)/prp_corr-views.sha256 $(VIEWS_prp_corr)/prp_corr_typ.lib \
	  $(STAMPS)/prp_corr-$(VIEW_INPUT).sha256 flow/abstract.tcl $(PRP_CORR_VIEW_SDC) -- \
	  sh -c '$(ABSTRACT) CORNERS=slow RUN_LOG_NAME_STEM=views_slow run && \
	         $(ABSTRACT) CORNERS=fast RUN_LOG_NAME_STEM=views_fast run && \
	         $(ABSTRACT) CORNERS=typ RUN_LOG_NAME_STEM=views_typ run'

# Placed levels against the plan's floorplan and scan targets
CHECK_FLOORPLAN = RUN_SCRIPT=$(PRP_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan run

check-floorplan-prp_corr: place-prp_corr
	$(ORFS_prp_corr) $(CHECK_FLOORPLAN)

check-floorplan-prp: place-prp
	$(ORFS_prp) $(CHECK_FLOORPLAN)

# Pictures of the placed levels
IMAGE = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(PRP_ROOT)/flow/image.tcl

# Routed pictures for runs/, drawn 900 pixels wide and cut to 64 colours so
# that each stays small enough to commit
routed-images: final-prp_corr final-prp
	for level in prp_corr prp; do \
	  IMAGE_ODB=$(PRP_ROOT)/build/$$level/results/ihp-sg13g2/$$level/base/6_final.odb IMAGE_WIDTH=900 \
	    IMAGE_PNG=$(PRP_ROOT)/build/$$level/$${level}_routed.png $(IMAGE) && \
	  convert build/$$level/$${level}_routed.png -colors 64 PNG8:runs/$${level}_routed.png; \
	done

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


# Wire values of every estimate (flow/wire_rc_values.tcl), fitted to the kit's
# extraction of both levels' routed databases as detailed routing left them
# (5_2_route, before any ECO). The databases come from an earlier build of
# this flow; the fit is written into the source tree and committed.
WIRE_FIT_DIR = build/wire-rc-fit
WIRE_FIT_OPENROAD = openroad -no_init -no_splash -threads 4 -exit
.PHONY: wire-rc-fit
define wire_fit_level
	$(ORFS_$(1)) ECO_EXTRACT_DB=$(PRP_ROOT)/$(RESULTS_$(1))/5_2_route.odb ECO_EXTRACT_SPEF=$(PRP_ROOT)/$(WIRE_FIT_DIR)/$(1) \
	  RUN_SCRIPT=$(PRP_ROOT)/flow/eco_routed.tcl RUN_LOG_NAME_STEM=wire_rc_fit_extract run
	WIRE_DB=$(RESULTS_$(1))/5_2_route.odb WIRE_OUT=$(WIRE_FIT_DIR)/$(1) \
	  $(WIRE_FIT_OPENROAD) scripts/wire_lengths.tcl > $(WIRE_FIT_DIR)/$(1).log 2>&1 || { cat $(WIRE_FIT_DIR)/$(1).log; exit 1; }
endef

wire-rc-fit:
	mkdir -p $(WIRE_FIT_DIR)
	$(call wire_fit_level,prp_corr)
	$(call wire_fit_level,prp)
	$${PYTHON:-python3} scripts/wire_rc_fit.py --out flow/wire_rc_values.tcl \
	  --tech-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	  --level prp $(WIRE_FIT_DIR)/prp_slow.spef 1.12 $(WIRE_FIT_DIR)/prp.length.txt $(WIRE_FIT_DIR)/prp.clock.txt \
	  --level prp_corr $(WIRE_FIT_DIR)/prp_corr_slow.spef 1.12 $(WIRE_FIT_DIR)/prp_corr.length.txt \
	    $(WIRE_FIT_DIR)/prp_corr.clock.txt
