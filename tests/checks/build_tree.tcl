# Clock tree and hold repair on a copy of the placed partition, as an input of
# the clock and hold-buffer checks: IN_DB=... OUT_DB=... openroad -exit tests/checks/build_tree.tcl
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# Standard cells from the platform's Liberty, the copy that sign-off reads
set cell_lib [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2/lib
define_corners slow fast
foreach {corner cells memories} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
  read_liberty -corner $corner $cell_lib/sg13g2_stdcell_$cells.lib
  read_liberty -corner $corner $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$memories.lib
}
read_db $::env(IN_DB)
read_sdc constraints/prp_corr_func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# The database keeps the RTL's own clock cells from being touched, and the tree
# builder has to move their pins
foreach inst [[ord::get_db_block] getInsts] {
  $inst setDoNotTouch 0
}

# Tree with the flow's clustering and buffer distance
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -distance_between_buffers 100 -sink_clustering_size 8
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

repair_timing -hold -hold_margin 0.06
detailed_placement
write_db $::env(OUT_DB)
