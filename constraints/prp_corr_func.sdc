# prp_corr, functional mode

# Core clock
create_clock -name clk_core -period 8.333 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Functional mode holds scan_mode low, which selects the synchronized reset and enables the profile SRAMs.
set_case_analysis 0 [get_ports scan_mode]
# scan_en selects the scan data pins and the test enable of the root clock gate, and is low outside shift.
set_case_analysis 0 [get_ports scan_en]
# The test controller holds scan_in low outside scan mode, so the chain heads see a constant.
set_case_analysis 0 [get_ports scan_in*]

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
# rst_core_n is asynchronous and reaches only the two flops of the reset synchronizer in this mode. Its
# release gets 1.5 ns of the 4.0 ns bound from the top port, and the removal check is dropped because
# the second stage absorbs a release that lands next to a clock edge.
set_max_delay 1.5 -ignore_clock_latency -from [get_ports rst_core_n] -to $reset_sync_pins
set_false_path -hold -from [get_ports rst_core_n] -to $reset_sync_pins

# Port budgets
# Every port is registered on both sides, and the top's register sits within 300 um of the pin on the
# same flat core tree (skew at most 0.7 ns). Counted from our mean register arrival, the top spends at
# most 0.7 ns of skew, 0.5 ns of clock to output and 0.4 ns of wire, so the budgets leave it about 0.9 ns.
# The minimum delays follow from the top's leaf balance, which clocks the top's port registers between
# 0.18 ns before and 0.24 ns after our mean at the fast corner, with 0.16 ns for derates on both trees.
source /opt/signoff/sdc.tcl
set inside [at_mean_arrival clk_core]
set inputs [get_ports -filter "direction == input" {bc_* pass_* hyp_* prof_*}]
set outputs [get_ports -filter "direction == output" {pass_* prof_* busy}]
set_input_delay {*}$inside -max 2.5 $inputs
set_input_delay {*}$inside -min -0.3 $inputs
set_output_delay {*}$inside -max 2.5 $outputs
set_output_delay {*}$inside -min -0.4 $outputs
# scan_out carries the last chain flop in functional mode too, and the top blocks it with scan_mode
set_output_delay {*}$inside -max 2.5 [get_ports scan_out*]
set_output_delay {*}$inside -min -0.7 [get_ports scan_out*]
