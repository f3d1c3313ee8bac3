# Timing repair once the tree is built

# The port budgets count from the mean clock arrival at the registers, which
# the SDC works out only when it is read with a built tree. SDC_FILE is no
# longer set at this stage, so the flow passes the path as PRP_SDC_FILE.
source $::env(FLOW_DIR)/clock_cells.tcl
keep_clock_cells 1

# Cells that the tree builder moved go back to their placed location (noted
# in PRE_CTS_TCL); the detailed placement below legalizes them in their
# fence again
dict for {name place} $::cts_kept_places {
  set inst [[ord::get_db_block] findInst $name]
  lassign $place x y orient
  lassign [$inst getLocation] moved_x moved_y
  $inst setOrient $orient
  $inst setLocation $x $y
  utl::info FLW 971 [format "%s kept at (%.2f, %.2f) um, where the tree builder had moved it to (%.2f, %.2f) um" \
    $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $moved_x] [ord::dbu_to_microns $moved_y]]
}

source $::env(FLOW_DIR)/sram_clocks.tcl
hang_sram_clocks $::env(SRAM_CLOCK_PINS)

source $::env(FLOW_DIR)/clock_fanout.tcl
split_clock_fanout 8

set ::clock_tree_built 1
source $::env(PRP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(FLOW_DIR)/port_hold.tcl
port_hold_margin $::env(PORT_HOLD_MARGIN)

# Level's own clock balance
set balance $::env(FLOW_DIR)/$::env(DESIGN_NAME)/post_cts.tcl
if { [file exists $balance] } {
  source $balance
}

repair_timing_helper

detailed_placement
source $::env(FLOW_DIR)/supply_connect.tcl
check_placement -verbose
