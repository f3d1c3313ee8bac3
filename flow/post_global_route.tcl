# Pin diodes that the repair after global routing left off their pins' nets
# are joined to them again, and routed globally anew
source $::env(FLOW_DIR)/pin_diodes.tcl
global_route -start_incremental
rejoin_pin_diodes
global_route -end_incremental

# Antenna repair on the global routes, with a margin of 30% on each ratio
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
source $::env(FLOW_DIR)/supply_connect.tcl
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
