# prp_corr, for writing the timing views that the top reads in both modes

# Core clock
create_clock -name clk_core -period 8.333 [get_ports clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# scan_mode and scan_en are left free, so that one view carries the functional arcs, the scan data arcs
# and the reset bypass, and the top's own case analysis chooses among them. Drivers, loads and derates
# are left to the top as well, because the top applies its own to the view.

# Reset
set reset_sync_pins [get_pins *reset_sync*/sync_stage*_q*/RESET_B]
# The release of rst_core_n into the reset synchronizer keeps its 1.5 ns bound and no removal check, as
# in the functional constraints.
set_max_delay 1.5 -ignore_clock_latency -from [get_ports rst_core_n] -to $reset_sync_pins
set_false_path -hold -from [get_ports rst_core_n] -to $reset_sync_pins
