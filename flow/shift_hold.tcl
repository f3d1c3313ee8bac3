# Hold repair in shift mode, on the database of the clock tree step

# The shift paths (Q to SCD) and the scan-mode reset bypass are timed only in
# shift mode. This runs in a session of its own because the functional
# constraints' reference pins cannot be taken out of a session again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
source $::env(PRP_SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/port_hold.tcl
port_hold_margin $::env(PORT_HOLD_MARGIN)
estimate_parasitics -placement

# Level's own clock balance in this mode
set balance $::env(FLOW_DIR)/$::env(DESIGN_NAME)/shift_hold.tcl
if { [file exists $balance] } {
  source $balance
  estimate_parasitics -placement
}

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

detailed_placement
source $::env(FLOW_DIR)/supply_connect.tcl
check_placement -verbose
write_db $::env(RESULTS_DIR)/4_1_cts.odb
