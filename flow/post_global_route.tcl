# Antenna repair on the global routes, with a margin of 30% on each ratio
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
source $::env(FLOW_DIR)/supply_connect.tcl
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
