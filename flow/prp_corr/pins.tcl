# Partition pins: south edge of the logic part, from its west end

# At the top every instance is turned so that this end lies next to the
# vertical centre line, so the pins closest to the corner are the clock and
# the scan ports, which leave the band through the centre channel.
set ::pin_x 10.08
set ::pin_pitch 0.96

# Each port or bus is named in full, because a wildcard such as prof_rd_data*
# also takes a neighbouring port and place_pin then moves that port again.
proc place_pin_row { ports } {
  foreach group $ports {
    set names {}
    foreach port [get_ports $group] {
      lappend names [get_full_name $port]
    }
    foreach name [lsort -dictionary $names] {
      place_pin -pin_name $name -layer Metal4 -location [list $::pin_x 0.40] -pin_size {0.20 0.80} -force_to_die_boundary
      set ::pin_x [expr {$::pin_x + $::pin_pitch}]
    }
  }
  set ::pin_x [expr {$::pin_x + 4 * $::pin_pitch}]
}

# Clock and reset
place_pin_row {clk_core rst_core_n}

# Scan
place_pin_row {scan_mode scan_en scan_in scan_out}

# Broadcast stream and pass descriptor
place_pin_row {bc_valid bc_first bc_last bc_ref bc_sample}
place_pin_row {pass_start pass_abort pass_accumulate pass_peer pass_lag_base hyp_phase_step}

# Profile readout and status
place_pin_row {prof_rd_valid prof_rd_addr}
place_pin_row {prof_rd_credit prof_rd_data_valid prof_rd_data pass_done busy}
