# Keeps each diode that flow/pre_global_route.tcl put beside a pin on the
# pin's net
#
# A repair that buffers such a net, for fanout or hold, can leave the pin and
# its diode on different nets, and the pin then has no diode. Each diode
# names its pin in the property antenna_pin (an instance's pin) or
# antenna_port (a port of the level), and is connected again to the pin's net
# where the two differ. The caller routes the nets that change.
proc rejoin_pin_diodes {} {
  set block [ord::get_db_block]
  set checked 0
  set moved 0
  foreach cell [$block getInsts] {
    set property [odb::dbStringProperty_find $cell antenna_pin]
    if { $property ne "NULL" } {
      set pin_name [$property getValue]
      set inst [$block findInst [file dirname $pin_name]]
      if { $inst eq "NULL" } {
        utl::error FLW 919 "diode [$cell getName]: instance of $pin_name not found"
      }
      set pin [$inst findITerm [file tail $pin_name]]
    } else {
      set property [odb::dbStringProperty_find $cell antenna_port]
      if { $property eq "NULL" } {
        continue
      }
      set pin_name [$property getValue]
      set pin [$block findBTerm $pin_name]
    }
    if { $pin eq "NULL" || [$pin getNet] eq "NULL" } {
      utl::error FLW 920 "diode [$cell getName]: pin $pin_name not found or not connected"
    }
    set net [$pin getNet]
    set anode [$cell findITerm A]
    incr checked
    if { [$anode getNet] ne $net } {
      $anode disconnect
      $anode connect $net
      incr moved
    }
  }
  utl::info FLW 913 "Pin diodes: $checked checked, $moved connected again to their pins' nets"
  return $moved
}

# Row sites for diodes: diode_sites_init records the level's rows, occupy
# marks the sites that a cell takes, and add_diode puts a diode at the free
# site nearest to the place asked for (in a row other than skip_y, if given),
# fixed there (FIRM), and joins it to a net. The caller legalizes the cells
# that a diode overlaps.
proc diode_sites_init { block diode } {
  set ::diode_rows {}
  set ::rows_by_y [dict create]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set entry [list $y $x [[$row getSite] getWidth] [$row getSiteCount] [$row getOrient] [$row getName]]
    lappend ::diode_rows $entry
    dict lappend ::rows_by_y $y $entry
  }
  set ::diode_sites [dict create]
  set ::row_height [$diode getHeight]
}

# Marks the row sites that a cell takes
proc occupy { inst } {
  set box [$inst getBBox]
  for { set y [$box yMin] } { $y < [$box yMax] } { incr y $::row_height } {
    if { ![dict exists $::rows_by_y $y] } {
      continue
    }
    foreach row [dict get $::rows_by_y $y] {
      lassign $row row_y row_x site_width site_count orient row_name
      set first [expr {max(0, ([$box xMin] - $row_x) / $site_width)}]
      set last [expr {min($site_count, ([$box xMax] - $row_x + $site_width - 1) / $site_width)}]
      for { set k $first } { $k < $last } { incr k } {
        dict set ::diode_sites $row_name $k 1
      }
    }
  }
}

proc site_free { row first count } {
  for { set k $first } { $k < $first + $count } { incr k } {
    if { [dict exists $::diode_sites $row $k] } {
      return 0
    }
  }
  return 1
}

proc add_diode { block master name net x y { skip_y "" } } {
  set best {}
  set ranked {}
  foreach row $::diode_rows {
    if { [lindex $row 0] ne $skip_y } {
      lappend ranked [list [expr {abs([lindex $row 0] - $y)}] {*}$row]
    }
  }
  foreach candidate [lsort -integer -index 0 $ranked] {
    lassign $candidate dy row_y row_x site_width site_count orient row_name
    if { $best ne "" && $dy >= [lindex $best 0] } {
      break
    }
    set sites [expr {([$master getWidth] + $site_width - 1) / $site_width}]
    set target [expr {round(double($x - $row_x) / $site_width)}]
    set start [expr {min(max($target, 0), $site_count - $sites)}]
    for { set step 0 } { $step < $site_count } { incr step } {
      set cost [expr {$dy + abs($start - $target) * $site_width + $step * $site_width}]
      if { $best ne "" && $cost >= [lindex $best 0] } {
        break
      }
      set found ""
      foreach k [list [expr {$start - $step}] [expr {$start + $step}]] {
        if { $k >= 0 && $k + $sites <= $site_count && [site_free $row_name $k $sites] } {
          set found $k
          break
        }
      }
      if { $found ne "" } {
        set best [list $cost $row_name $found $sites [expr {$row_x + $found * $site_width}] $row_y $orient]
        break
      }
    }
  }
  if { $best eq "" } {
    utl::error FLW 915 "no free row site for diode $name"
  }
  lassign $best - row_name first sites site_x site_y orient
  for { set k $first } { $k < $first + $sites } { incr k } {
    dict set ::diode_sites $row_name $k 1
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus FIRM
  [$inst findITerm A] connect $net
  return $inst
}

# Antenna margin after detailed routing
#
# check_antennas reads the routed database, and the kit's rule as the GDS
# check (scripts/antenna_gds) counts it sees more of a net: on the top of the
# build of b617321, input A of hold5562 on cap_rd_addr[1] read 199.36 by
# check_antennas and 203.2 in the GDS. The repair at global routing keeps a
# margin of 30% (flow/post_global_route.tcl), but on detailed routes
# repair_antennas keeps none: with -ratio_margin 10, 30 and 60 on that routed
# database it found no net, where check_antennas put 8 pins over 90% of their
# limits. So each repair after detailed routing ends here: every pin whose
# ratio on any layer exceeds (100 - antenna_ratio_margin)% of the limit that
# check_antennas applies gets an sg13g2_antennanp, and its net is routed
# again. The diode goes to the free site nearest to the pin's column in the
# row below the gate (above it in a second pass), not in the gate's own row,
# since Metal2 runs upright and Metal3 across. On the routed top of b617321,
# diodes beside a clock gate's SCE pin in its own row were joined to it by
# Metal3, and the Metal2 that ran down to the pin, routed anew, read 222; a
# diode in the row below, in the pin's column, cleared that pin and the seven
# others over 180 in one pass.
# On the GDS of b617321 the kit's count ran 0.24% to 2.37% above
# check_antennas' on the top's cell pins over 140, and 0.24% to 0.52% on the
# partition's: a margin of 10% holds four times the largest. An SRAM's own
# gates, whose metal its LEF leaves out, read up to 149 there, and the
# diodes at the SRAM inputs (flow/pre_global_route.tcl) stand for them.
set ::antenna_ratio_margin 10

# Pins over the margin, by check_antennas' report of every net: a dict of
# pin name to {fraction ratio limit layer net}, the worst layer of each pin
proc antenna_margin_pins { report margin } {
  file delete $report
  check_antennas -verbose -report_file $report
  if { ![file exists $report] } {
    utl::error FLW 980 "check_antennas wrote no report at $report"
  }
  set channel [open $report]
  set pins [dict create]
  set nets 0
  set net ""
  set pin ""
  set layer ""
  set ratio ""
  while { [gets $channel line] >= 0 } {
    set line [string trim $line]
    if { [regexp {^Net: (\S+)$} $line -> net] } {
      incr nets
    } elseif { [regexp {^Pin: +(\S+)} $line -> pin] } {
    } elseif { [regexp {^Layer: (\S+)$} $line -> layer] } {
      set ratio ""
    } elseif { [regexp {^(Partial|Cumulative) area ratio: +([-0-9.eE+]+)$} $line -> - ratio] } {
    } elseif { [regexp {^Required ratio: +([-0-9.eE+]+) } $line -> limit] } {
      if { $ratio eq "" || $pin eq "" } {
        utl::error FLW 981 "check_antennas report $report: limit without a ratio ($line)"
      }
      if { $limit > 0 } {
        set fraction [expr {$ratio / $limit}]
        if { $fraction > 1.0 - $margin / 100.0
             && (![dict exists $pins $pin] || $fraction > [lindex [dict get $pins $pin] 0]) } {
          dict set pins $pin [list $fraction $ratio $limit $layer $net]
        }
      }
      set ratio ""
    } elseif { $line ne "" } {
      utl::error FLW 981 "check_antennas report $report: line not understood ($line)"
    }
  }
  close $channel
  file delete $report
  if { $nets == 0 } {
    utl::error FLW 980 "check_antennas report $report lists no net"
  }
  return $pins
}

# Diodes beside every pin over the margin; each pin's net loses its wires,
# and route_script (run at global level) routes them again. Up to three
# passes. Fillers must be out. Returns the number of diodes placed.
proc repair_antenna_margin { prefix route_script } {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set report $::env(REPORTS_DIR)/antenna_margin_$prefix.rpt
  set placed 0
  set index 0
  for { set pass 1 } { $pass <= 3 } { incr pass } {
    set pins [antenna_margin_pins $report $::antenna_ratio_margin]
    if { [dict size $pins] == 0 } {
      utl::info FLW 982 "Antenna margin $prefix pass $pass: no pin over [expr {100 - $::antenna_ratio_margin}]% of its limit, $placed diodes placed"
      return $placed
    }
    diode_sites_init $block $diode
    foreach inst [$block getInsts] {
      if { ![[$inst getMaster] isBlock] } {
        occupy $inst
      }
    }
    global_route -start_incremental
    set nets {}
    dict for {name figures} $pins {
      lassign $figures fraction ratio limit layer net_name
      set inst [$block findInst [file dirname $name]]
      if { $inst eq "NULL" } {
        utl::error FLW 983 "antenna margin: instance of $name not found"
      }
      set iterm [$inst findITerm [file tail $name]]
      set net [$iterm getNet]
      set pin_box [$iterm getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax] - [$diode getWidth]) / 2}]
      if { [[$inst getMaster] isBlock] } {
        set y [$pin_box yMin]
        set skip ""
      } else {
        set box [$inst getBBox]
        set y [expr {$pass % 2 ? [$box yMin] - [$diode getHeight] : [$box yMax]}]
        set skip [$box yMin]
      }
      while { [$block findInst antenna_margin_${prefix}_$index] ne "NULL" } {
        incr index
      }
      set cell [add_diode $block $diode antenna_margin_${prefix}_$index $net $x $y $skip]
      odb::dbStringProperty_create $cell antenna_pin $name
      lassign [$cell getLocation] x y
      utl::info FLW 984 [format "Antenna margin %s pass %d: %s on %s, %.2f of %.0f on %s (%.3f), diode at (%.2f, %.2f)" \
        $prefix $pass $name [$net getName] $ratio $limit $layer $fraction [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      lappend nets $net
      incr placed
    }
    global_route -end_incremental
    check_placement -verbose
    foreach net [lsort -unique $nets] {
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    uplevel #0 $route_script
  }
  set pins [antenna_margin_pins $report $::antenna_ratio_margin]
  dict for {name figures} $pins {
    lassign $figures fraction ratio limit layer net_name
    utl::warn FLW 985 [format "Antenna margin %s: %s on %s still at %.2f of %.0f on %s after three passes" \
      $prefix $name $net_name $ratio $limit $layer]
  }
  return $placed
}
