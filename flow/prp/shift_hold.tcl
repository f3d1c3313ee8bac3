# Scan legs of the top's root multiplexers in shift mode
source $::env(FLOW_DIR)/prp/clock_balance.tcl

# clk_scan reaches the sample and host trees about 2 ns before the core tree
# and the partitions behind it. Their scan legs get delay cells until the
# registers behind them arrive with the core domain's mean, so that every port
# register in shift mode lies within the sign-off window.
# The target and the legs are estimated on the same wire values: with the
# platform's clock values for the target and Metal4's for the legs, the core
# tree read 0.23 ns later than the legs were set against, and the legs
# overshot the core domain by 0.3 ns (fifth review, F1).
estimate_parasitics -placement
set core_mux u_clocks/u_core_clock_mux/u_cell
set core_sinks {}
foreach iterm [clock_sinks [[[[ord::get_db_block] findInst $core_mux] findITerm X] getNet]] {
  set window_arrivals [sink_arrival $iterm]
  if { $window_arrivals ne "" } {
    lappend core_sinks [mean $window_arrivals]
  }
}
set target [mean $core_sinks]
foreach mux {u_clocks/u_smp_clock_mux/u_cell u_clocks/u_host_clock_mux/u_cell} {
  delay_scan_leg $mux $target 0.15 sg13g2_dlygate4sd1_1
}
