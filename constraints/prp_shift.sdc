# prp, scan shift mode

# Scan clock
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
set_clock_uncertainty -setup 0.8 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Scan mode selects clk_scan at every root mux, bypasses the reset synchronizers so that each reset port
# drives its domain directly, and disables the SRAMs.
set_case_analysis 1 [get_ports scan_mode]
# Shifting selects the scan data pins and holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# Boundary
set_load 0.020 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Crossings
source [file join [file dirname [info script]] prp_crossings.sdc]

# Resets
set reset_sync_pins [get_pins *reset_sync*/sync_stage*_q*/RESET_B]
# Each reset port still clears its synchronizer in shift mode, but the bypass takes the synchronizer's
# output out of the reset path, so the stages' removal checks are dropped as in the functional mode.
set_false_path -hold -from [get_ports rst_*_n] -to $reset_sync_pins

# Port budgets against the mean register arrival
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival clk_scan]
set inputs [get_ports -filter "direction == input" {fe_* host_* rst_* scan_in*}]
set outputs [all_outputs]
set_input_delay {*}$tester -max 16.0 $inputs
set_input_delay {*}$tester -min 0.0 $inputs
set_output_delay {*}$tester -max 16.0 $outputs
set_output_delay {*}$tester -min 0.0 $outputs
