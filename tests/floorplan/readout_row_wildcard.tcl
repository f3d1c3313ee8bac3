# Partition pin plan as it was with the wildcard prof_rd_data*, which also
# takes prof_rd_data_valid and places it a second time at the end of its row
set ::pin_x 10.08
set ::pin_pitch 0.96

proc place_pin_row { patterns } {
  foreach pattern $patterns {
    set names {}
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
    foreach name [lsort -dictionary $names] {
      place_pin -pin_name $name -layer Metal4 -location [list $::pin_x 0.40] -pin_size {0.20 0.80} -force_to_die_boundary
      set ::pin_x [expr {$::pin_x + $::pin_pitch}]
    }
  }
  set ::pin_x [expr {$::pin_x + 4 * $::pin_pitch}]
}

place_pin_row {clk_core rst_core_n}
place_pin_row {scan_mode scan_en scan_in* scan_out*}
place_pin_row {bc_valid bc_first bc_last bc_ref* bc_sample*}
place_pin_row {pass_start pass_abort pass_accumulate pass_peer* pass_lag_base* hyp_phase_step*}
place_pin_row {prof_rd_valid prof_rd_addr*}
place_pin_row {prof_rd_credit prof_rd_data_valid prof_rd_data* pass_done busy}
