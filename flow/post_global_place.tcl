# Scan stitching by location, once every flop has a place
if { [info exists ::env(SCAN_STITCH_TCL)] && $::env(SCAN_STITCH_TCL) ne "" } {
  source $::env(SCAN_STITCH_TCL)
}

source $::env(FLOW_DIR)/supply_connect.tcl
