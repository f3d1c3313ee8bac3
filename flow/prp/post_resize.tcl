# Clock cells kept again after placement repair
source $::env(FLOW_DIR)/clock_cells.tcl
keep_clock_cells 1
source $::env(FLOW_DIR)/supply_connect.tcl
