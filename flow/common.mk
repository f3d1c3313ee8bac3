# Settings shared by prp_corr and prp
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export FLOW_DIR := $(PROJECT_ROOT)/flow
include $(FLOW_DIR)/sources.mk

export PLATFORM = ihp-sg13g2
export WORK_HOME = $(PROJECT_ROOT)/build/$(DESIGN_NAME)
export NUM_CORES = 8
export OR_SEED = 7

# Kit views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# The standard cells are timed with the platform's own Liberty, which is the
# copy that sign-off reads (revision 0.1.3; the kit's libs.ref holds 0.1.4)
CELL_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
sram_lef = $(foreach m,$(1),$(SRAM_DIR)/lef/$(m).lef)
sram_lib = $(foreach m,$(1),$(SRAM_DIR)/lib/$(m)_$(2).lib)
sram_gds = $(foreach m,$(1),$(SRAM_DIR)/gds/$(m).gds)

# The pad views come with FOOTPRINT_TCL unless this is 0, and neither level has pads
export LOAD_ADDITIONAL_FILES = 0

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export LIB_FILES = $(TYP_LIB_FILES)

# Synthesis
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
# Flops map to sg13g2_dfrbp_1, whose scan twin is sg13g2_sdfrbp_1
export DONT_USE_CELLS = sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
export KEEP_CELLS = sg13g2_slgcp_1 sg13g2_mux2_2

# Wire values of every estimate, fitted to the kit's extraction (flow/wire_rc.tcl)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/wire_rc.tcl

# Floorplan
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export POST_PDN_TCL = $(FLOW_DIR)/post_pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/supply_connect.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_detail_place.tcl
export SCAN_STITCH_TCL ?= $(wildcard $(FLOW_DIR)/scan_stitch.tcl)

# Clock tree
# The kit's fanout limit of 8 binds the leaves. A buffer every 200 um and
# clusters of up to 100 um took the partition's tree from 11 levels and 2.9 ns
# to 6 levels and 2.4 ns at the slow corner.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 100
export CTS_BUF_DISTANCE = 200
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export PRP_SDC_FILE = $(SDC_FILE)

# Routing and finishing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
export SKIP_ANTENNA_REPAIR = 1
# Antenna margin after detailed routing (flow/pin_diodes.tcl)
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/post_detail_route.tcl
# Decap cells break M1.b next to some cells, so only plain fill goes in
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Extra hold margin at the registers behind input ports (flow/port_hold.tcl),
# at the tree and in the ECOs on extracted parasitics
export PORT_HOLD_MARGIN ?= 0.2
export PORT_HOLD_MARGIN_ROUTED ?= 0.2
