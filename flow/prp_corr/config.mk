# Correlator partition, hardened once and placed four times in prp
export DESIGN_NAME = prp_corr
export DESIGN_NICKNAME = prp_corr
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export VERILOG_FILES = $(PRP_CORR_RTL)
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/prp_corr_func.sdc

# Profile SRAM views
PROFILE_SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(call sram_lef,$(PROFILE_SRAM))
export ADDITIONAL_GDS = $(call sram_gds,$(PROFILE_SRAM))
export ADDITIONAL_SLOW_LIBS = $(call sram_lib,$(PROFILE_SRAM),slow_1p08V_125C)
export ADDITIONAL_FAST_LIBS = $(call sram_lib,$(PROFILE_SRAM),fast_1p32V_m55C)
export ADDITIONAL_TYP_LIBS = $(call sram_lib,$(PROFILE_SRAM),typ_1p20V_25C)
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)

# Outline from flow/outline.py, on the 0.48 um site and 3.78 um row grid
export DIE_AREA = 0 0 1474.56 721.98
export CORE_AREA = 4.80 3.78 1469.76 718.20
export MACRO_HALO = 20
export FOOTPRINT_TCL = $(FLOW_DIR)/prp_corr/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/prp_corr/macros.tcl
export PDN_TCL = $(FLOW_DIR)/prp_corr/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/prp_corr/post_pdn.tcl

# Clock tree
export SRAM_CLOCK_PINS = $(PROFILE_SRAM) A_CLK

# Placement and repair
export PLACE_DENSITY = 0.55
export HOLD_SLACK_MARGIN = 0.06
# The port budgets carry their own margin for the top's clock structure. The
# tree stage keeps 0.1 ns more at the port registers for the shift of the
# mean register arrival from placement estimate to routing, and the ECOs on
# extracted parasitics read the routed mean and need none.
export PORT_HOLD_MARGIN = 0.1
export PORT_HOLD_MARGIN_ROUTED = 0.0
export SETUP_SLACK_MARGIN = 0.0
