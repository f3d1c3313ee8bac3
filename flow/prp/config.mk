# Top of the positioning reference processor, with four placed prp_corr partitions
export DESIGN_NAME = prp
export DESIGN_NICKNAME = prp
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export VERILOG_FILES = $(PRP_RTL)
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/prp_func.sdc

# SRAM views and the partition's abstract
TOP_SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
PARTITION = $(PROJECT_ROOT)/build/prp_corr/views/prp_corr
export ADDITIONAL_LEFS = $(call sram_lef,$(TOP_SRAMS)) $(PARTITION).lef
export ADDITIONAL_GDS = $(call sram_gds,$(TOP_SRAMS)) \
  $(PROJECT_ROOT)/build/prp_corr/results/ihp-sg13g2/prp_corr/base/6_final.gds
export ADDITIONAL_SLOW_LIBS = $(call sram_lib,$(TOP_SRAMS),slow_1p08V_125C) $(PARTITION)_slow.lib
export ADDITIONAL_FAST_LIBS = $(call sram_lib,$(TOP_SRAMS),fast_1p32V_m55C) $(PARTITION)_fast.lib
export ADDITIONAL_TYP_LIBS = $(call sram_lib,$(TOP_SRAMS),typ_1p20V_25C) $(PARTITION)_typ.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)

# Outline from flow/outline.py, on the 0.48 um site and 3.78 um row grid
export DIE_AREA = 0 0 3008.64 2007.18
export CORE_AREA = 10.08 11.34 2998.56 1995.84
export MACRO_HALO = 20
export FOOTPRINT_TCL = $(FLOW_DIR)/prp/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/prp/macros.tcl
export PDN_TCL = $(FLOW_DIR)/prp/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/prp/post_pdn.tcl

# Clock tree: the core-clock SRAM pins. The capture SRAMs' write port (A_CLK)
# is on clk_smp and stays on the tree builder's branch.
# The core free gate keeps its place in the core free fence through the tree
export CTS_KEEP_PLACE = u_clocks/u_core_free_gate/u_cell
export SRAM_CLOCK_PINS = RM_IHPSG13_2P_512x32_c2_bm_bist B_CLK \
                         RM_IHPSG13_1P_512x32_c2_bm_bist A_CLK \
                         RM_IHPSG13_1P_64x64_c2_bm_bist A_CLK

# Placement and repair
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/prp/post_global_place.tcl
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0

# Clock tree without the builder's balancing delay: the top's branches get
# their delay at their heads after the tree is built (flow/prp/post_cts.tcl)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 200 \
  -sink_clustering_size 8 -sink_clustering_max_diameter 100 -no_insertion_delay

# Placement repair may buffer the clock gates' enables
export PRE_RESIZE_TCL = $(FLOW_DIR)/prp/pre_resize.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/prp/post_resize.tcl
