# prp, functional mode

# Core clock
create_clock -name clk_core -period 8.333 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Sample clock
create_clock -name clk_smp -period 32.552 [get_ports clk_smp]
set_clock_uncertainty -setup 0.65 [get_clocks clk_smp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_smp]

# Host clock
create_clock -name clk_host -period 10.0 [get_ports clk_host]
set_clock_uncertainty -setup 0.3 [get_clocks clk_host]
set_clock_uncertainty -hold 0.05 [get_clocks clk_host]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Functional mode holds scan_mode low, which selects the functional clock at each root mux and the
# synchronized resets, and enables the SRAMs.
set_case_analysis 0 [get_ports scan_mode]
# scan_en selects the scan data pins and the test enables of the clock gates, and is low outside shift.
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

# Crossings
source [file join [file dirname [info script]] prp_crossings.sdc]

# Resets
set reset_sync_pins [get_pins *reset_sync*/sync_stage*_q*/RESET_B]
# The three resets are asynchronous, and in this mode each reaches only its own reset synchronizer and,
# for rst_core_n, the partition pins. Their release is bounded to 4.0 ns, and removal is not checked
# because the second stage absorbs a release that lands next to a clock edge.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports rst_*_n] -to $reset_sync_pins
set_false_path -hold -from [get_ports rst_*_n] -to $reset_sync_pins
set partition_resets [get_pins u_corr*/rst_core_n]
# Each partition synchronizes rst_core_n on its own front end, and the wiring to its pin gets 2.5 ns of
# the 4.0 ns, which leaves 1.5 ns inside the partition.
set_max_delay 2.5 -ignore_clock_latency -from [get_ports rst_core_n] -to $partition_resets
set_false_path -hold -from [get_ports rst_core_n] -to $partition_resets

# Port budgets against the mean register arrival
source /opt/signoff/sdc.tcl

# Front end
set front_end [at_mean_arrival clk_smp]
set_input_delay {*}$front_end -max 14.6 [get_ports fe_*]
set_input_delay {*}$front_end -min 0.0 [get_ports fe_*]

# Host link
set host [at_mean_arrival clk_host]
set_input_delay {*}$host -max 5.0 [get_ports -filter "direction == input" host_*]
set_input_delay {*}$host -min 0.0 [get_ports -filter "direction == input" host_*]
set_output_delay {*}$host -max 5.0 [get_ports -filter "direction == output" host_*]
set_output_delay {*}$host -min 0.0 [get_ports -filter "direction == output" host_*]
