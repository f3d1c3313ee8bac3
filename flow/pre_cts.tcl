# The tree builder moves the clock pins of the gates and muxes onto its own
# nets, which it cannot do on a do-not-touch cell (ODB-0370), so they are freed
# for the tree and kept again in POST_CTS_TCL
source $::env(FLOW_DIR)/clock_cells.tcl
keep_clock_cells 0
