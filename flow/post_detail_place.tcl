# Setup repair on the placed design

# Global placement cannot be timing driven on this kit once scan flops are in
# (GPL_TIMING_DRIVEN = 0), so setup is repaired here with ideal clocks. Hold
# is left to the step after the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
source $::env(FLOW_DIR)/supply_connect.tcl
estimate_parasitics -placement
report_tns
report_wns
