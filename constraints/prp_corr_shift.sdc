# prp_corr, scan shift mode

# Scan clock
# clk_scan reaches the partition through its only clock port, so the clock on clk_core takes that name.
create_clock -name clk_scan -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.8 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Scan mode bypasses the reset synchronizer, so rst_core_n drives every flop, and disables the profile SRAMs.
set_case_analysis 1 [get_ports scan_mode]
# Shifting selects the scan data pins and holds the root clock gate open.
set_case_analysis 1 [get_ports scan_en]

# Boundary
set_load 0.020 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Reset
set reset_sync_pins [get_pins *reset_sync*/sync_stage*_q*/RESET_B]
# rst_core_n still clears the reset synchronizer in shift mode, but the bypass takes its output out of
# the reset path, so the stages' removal checks are dropped as in the functional mode. Timing them
# here asked for about 0.8 ns more on the wire that the functional mode bounds to 1.5 ns.
set_false_path -hold -from [get_ports rst_core_n] -to $reset_sync_pins

# Port budgets
# The broadcast, descriptor and readout ports keep their functional budgets on the same tree. Scan and
# reset ports run straight to top ports with 16 ns, and up to 1.3 mm of top wiring and 0.7 ns of skew
# bring that to about 18.2 ns at our pins, so they get 20 ns.
source /opt/signoff/sdc.tcl
set inside [at_mean_arrival clk_scan]
set inputs [get_ports -filter "direction == input" {bc_* pass_* hyp_* prof_*}]
set outputs [get_ports -filter "direction == output" {pass_* prof_* busy}]
set_input_delay {*}$inside -max 2.5 $inputs
set_input_delay {*}$inside -min -0.3 $inputs
set_output_delay {*}$inside -max 2.5 $outputs
set_output_delay {*}$inside -min -0.4 $outputs
set_input_delay {*}$inside -max 20.0 [get_ports {rst_core_n scan_in*}]
set_input_delay {*}$inside -min -0.6 [get_ports {rst_core_n scan_in*}]
set_output_delay {*}$inside -max 20.0 [get_ports scan_out*]
set_output_delay {*}$inside -min -0.7 [get_ports scan_out*]
