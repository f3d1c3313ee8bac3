# Kept clock cells, after the grid because global_connect skips a cell that is do-not-touch
source $::env(FLOW_DIR)/clock_cells.tcl
keep_clock_cells 1
