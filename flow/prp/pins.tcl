# Top pins: sample front end west, host east, core clock north, scan south

# The band of top logic runs across the middle between the two rows of
# partitions. Front-end and host pins stay within it, clear of the SRAMs on its
# north side, and the clock and scan pins sit in the centre channel.
set block [ord::get_db_block]
set core [$block getCoreArea]
set ::die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set ::die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set halo $::env(MACRO_HALO)

proc master_height { name } {
  return [ord::dbu_to_microns [[[ord::get_db] findMaster $name] getHeight]]
}

set partition_height [master_height prp_corr]
set band_bottom [expr {[ord::dbu_to_microns [$core yMin]] + $partition_height}]
set band_top [expr {[ord::dbu_to_microns [$core yMax]] - $partition_height}]

proc port_names { patterns } {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Places the ports in a line centred on a point of an edge, on that edge's tracks
proc place_pin_line { patterns edge centre pitch } {
  set names [port_names $patterns]
  set start [expr {$centre - ([llength $names] - 1) * $pitch / 2.0}]
  foreach name $names {
    switch $edge {
      west {
        set y [expr {round($start / 0.42) * 0.42}]
        place_pin -pin_name $name -layer Metal3 -location [list 0.40 $y] -pin_size {0.80 0.20}
      }
      east {
        set y [expr {round($start / 0.42) * 0.42}]
        place_pin -pin_name $name -layer Metal3 -location [list [expr {$::die_width - 0.40}] $y] -pin_size {0.80 0.20}
      }
      north {
        set x [expr {round($start / 0.48) * 0.48}]
        place_pin -pin_name $name -layer Metal4 -location [list $x [expr {$::die_height - 0.40}]] -pin_size {0.20 0.80}
      }
      south {
        set x [expr {round($start / 0.48) * 0.48}]
        place_pin -pin_name $name -layer Metal4 -location [list $x 0.40] -pin_size {0.20 0.80}
      }
    }
    set start [expr {$start + $pitch}]
  }
}

# Front end, between the capture SRAMs
set capture_height [master_height RM_IHPSG13_2P_512x32_c2_bm_bist]
set capture_top [expr {$band_bottom + $capture_height + $halo}]
set capture_bottom [expr {$band_top - $capture_height - $halo}]
place_pin_line {clk_smp rst_smp_n fe_valid fe_symbol_start fe_tx_event fe_i* fe_q*} west \
  [expr {($capture_top + $capture_bottom) / 2}] 1.68

# Host link, below the peer-state SRAM
set peer_bottom [expr {$band_top - [master_height RM_IHPSG13_1P_64x64_c2_bm_bist] - $halo}]
place_pin_line {clk_host rst_host_n host_in_valid host_in_ready host_in_data* host_out_valid host_out_ready host_out_data*} east \
  [expr {($band_bottom + $peer_bottom) / 2}] 1.68

# Core clock and reset, north end of the centre channel
place_pin_line {clk_core rst_core_n} north [expr {$::die_width / 2}] 4.80

# Scan, south end of the centre channel, one pin a track
place_pin_line {clk_scan scan_mode scan_en scan_in* scan_out*} south [expr {$::die_width / 2}] 0.48
