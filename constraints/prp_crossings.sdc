# Clock-domain crossings of prp, read in both modes

# The exceptions are written on leaf pins because the scan flop's data checks do not depend on scan_en,
# so the same paths are timed, all on clk_scan, while shifting.

# Synchronizer inputs
set sync_inputs [get_pins -filter "full_name !~ *reset_sync*" */sync_stage1_q*/D]
# Toggles, Gray pointers, the Gray time base and the reset-link levels enter a two-stage synchronizer. We
# bound the datapath to 4.0 ns so that the bits of a Gray code arrive in order (01signal.com clock-domain
# series, part 3 "Clock domain crossing with data", "A side note on path timing"), and drop hold because
# the first stage may take either value.
set_max_delay 4.0 -ignore_clock_latency -to $sync_inputs
set_false_path -hold -to $sync_inputs

# Held data
# Each word below stays unchanged from before its toggle or pointer changes until the other side has
# taken it, so its paths get the same 4.0 ns bound as that toggle and no hold check.
set stamp_held [get_pins u_timebase/tx_stamp_smp_q*/CLK]
set stamp_readers [get_pins -of_objects [all_registers -cells] -filter "lib_pin_name == D && full_name =~ u_timebase/* && full_name !~ *tx_stamp_smp_q*"]
# Transmit stamp, sample to core
set_max_delay 4.0 -ignore_clock_latency -from $stamp_held -to $stamp_readers
set_false_path -hold -from $stamp_held -to $stamp_readers

set start_time_held [get_pins u_capture/half_start_time*/CLK]
set start_time_readers [get_pins -of_objects [all_registers -cells] -filter "lib_pin_name == D && full_name =~ u_replay/*"]
# Start time of each captured half, sample to core
set_max_delay 4.0 -ignore_clock_latency -from $start_time_held -to $start_time_readers
set_false_path -hold -from $start_time_held -to $start_time_readers

set capture_settings_held [get_pins -filter "full_name !~ *toggle*" u_config/cap_cfg*/CLK]
set capture_settings_readers [get_pins -of_objects [all_registers -cells] -filter "lib_pin_name == D && full_name =~ u_capture/*"]
# Capture configuration, core to sample
set_max_delay 4.0 -ignore_clock_latency -from $capture_settings_held -to $capture_settings_readers
set_false_path -hold -from $capture_settings_held -to $capture_settings_readers

set inbound_words [get_pins u_host_link/in_words_q*/CLK]
set inbound_readers [get_pins -of_objects [all_registers -cells] -filter "lib_pin_name == D && full_name =~ u_host_link/* && full_name !~ *in_words_q*"]
# Inbound FIFO words, host to core
set_max_delay 4.0 -ignore_clock_latency -from $inbound_words -to $inbound_readers
set_false_path -hold -from $inbound_words -to $inbound_readers

set outbound_words [get_pins u_host_link/out_words_q*/CLK]
set outbound_readers [get_pins -of_objects [all_registers -cells] -filter "lib_pin_name == D && full_name =~ u_host_link/* && full_name !~ *out_words_q*"]
# Outbound FIFO words, core to host
set_max_delay 4.0 -ignore_clock_latency -from $outbound_words -to $outbound_readers
set_false_path -hold -from $outbound_words -to $outbound_readers
