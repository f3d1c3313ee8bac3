# prp_corr, for writing the timing views that the top reads in both modes

# Core clock
create_clock -name clk_core -period 8.333 [get_ports clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# scan_mode and scan_en are left free, so that one view carries both the functional and the scan arcs
# (the chain outputs move only with scan_mode high), and the top's case analysis chooses between them.
# Drivers, loads and derates are left to the top, which applies its own to the view.

# Reset
set reset_sync_pins [get_pins *reset_sync*/sync_stage*_q*/RESET_B]
# The release of rst_core_n into the reset synchronizer keeps its 1.5 ns bound and no removal check, as
# in the functional constraints.
set_max_delay 1.5 -ignore_clock_latency -from [get_ports rst_core_n] -to $reset_sync_pins
set_false_path -hold -from [get_ports rst_core_n] -to $reset_sync_pins
# The scan-mode bypass takes rst_core_n straight to every other flop's reset. The functional mode holds
# scan_mode low, so the path is false there, and the shift mode times it inside the partition against
# the 20 ns budget of prp_corr_shift.sdc. Kept in the view, it became a 3.4 ns arc on rst_core_n that
# the top's 2.5 ns functional bound on its own wiring to this pin failed.
set bypass_pins [get_pins -of_objects [all_registers -cells] -filter "lib_pin_name == RESET_B && full_name !~ *reset_sync*"]
set_false_path -from [get_ports rst_core_n] -to $bypass_pins
