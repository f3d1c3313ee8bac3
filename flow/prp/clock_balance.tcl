# Clock balance of the top after the tree builder, shared by both modes

# Clock wires at Metal4's resistance and capacitance
# The balance below runs on placement estimates. With the platform's clock
# wire values (2.49 ohm and 0.145 fF a micron) the estimate put release 1.0's
# routed top core registers 0.27 to 0.44 ns late against its extraction (5th
# to 95th percentile) and the partitions' clock pins 0.24 ns late, so leaves
# balanced on it came out up to 0.2 ns early against the partitions, and the
# flat core domain 0.09 ns over its skew limit. With Metal4's values, where
# the routed tree runs, the registers were 0.17 to 0.23 ns late and the pins
# 0.17 ns (runs/prp-clock-estimate.rst).
set_wire_rc -clock -layer Metal4

# Clock pins of registers, latches and macros behind a clock net, through
# buffers, inverters, multiplexers and clock gates
proc clock_sinks { net } {
  set sinks {}
  set nets [list $net]
  set seen [dict create]
  while { [llength $nets] > 0 } {
    set next {}
    foreach net $nets {
      if { [dict exists $seen [$net getName]] } {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set gate [string match sg13g2_*lgcp_* [$master getName]]
        if { [$master isBlock] || ([$master isSequential] && !$gate) } {
          lappend sinks $iterm
          continue
        }
        if { $gate && [[$iterm getMTerm] getName] ne "CLK" } {
          continue
        }
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $sinks
}

# Earliest and latest register arrival behind a clock pin: the pin's late
# arrival, plus a partition's own shortest and longest latency behind its pin
proc sink_arrival { iterm } {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival eq "" } {
    return ""
  }
  if { [[[$iterm getInst] getMaster] getName] eq "prp_corr" } {
    lassign $::partition_latency shortest longest
    return [list [expr {$arrival + $shortest}] [expr {$arrival + $longest}]]
  }
  return [list $arrival $arrival]
}

# A buffer or delay cell in front of some loads of a net, placed at their
# centre. insert_buffer crashed on this build's clock nets (signal 11), so
# this edits the database.
proc delay_loads { net loads cell } {
  set block [ord::get_db_block]
  set index [incr ::clock_balance_cells]
  while { [$block findInst clock_balance_$index] ne "NULL" || [$block findNet clock_balance_net_$index] ne "NULL" } {
    set index [incr ::clock_balance_cells]
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clock_balance_$index]
  set output [odb::dbNet_create $block clock_balance_net_$index]
  $output setSigType CLOCK
  set x 0
  set y 0
  foreach load $loads {
    set box [$load getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    # The RTL's clock gates are kept do-not-touch, which also locks their pins
    set owner [$load getInst]
    set kept [$owner isDoNotTouch]
    $owner setDoNotTouch 0
    $load disconnect
    $load connect $output
    $owner setDoNotTouch $kept
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  $inst setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  $inst setPlacementStatus PLACED
}
set ::clock_balance_cells 0

# A clock buffer ahead of every load of a net, placed at a given box
proc buffer_net_at { net box cell } {
  delay_loads $net [net_loads $net] $cell
  set inst [[ord::get_db_block] findInst clock_balance_$::clock_balance_cells]
  $inst setLocation [$box xMin] [$box yMin]
}

proc net_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc mean { values } {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Delays the sinks that lie more than a window below the latest one, by a
# buffer in front of those on each net, a pass at a time. Only sinks move, so
# a register hung on a trunk net does not take the trunk with it. A net that
# lies far below the window gets a delay cell ahead of its buffer, since a
# buffer adds only about 0.1 ns and a delay cell alone drives a leaf too
# slowly for the clock slew limit.
proc balance_leaves { root window passes cell } {
  set block [ord::get_db_block]
  for { set pass 0 } { $pass < $passes } { incr pass } {
    estimate_parasitics -placement
    set sinks {}
    set latest 0.0
    foreach iterm [clock_sinks [$block findNet $root]] {
      if { [[[$iterm getInst] getMaster] isBlock] && [[[$iterm getInst] getMaster] getName] ne "prp_corr" } {
        continue
      }
      set window_arrivals [sink_arrival $iterm]
      if { $window_arrivals eq "" } {
        continue
      }
      lassign $window_arrivals arrival last
      set latest [expr {max($latest, $last)}]
      lappend sinks [list $iterm $arrival [expr {$last - $arrival}]]
    }
    # A partition's own registers may span more than the window (0.53 ns
    # behind the pin in release 1.0's partition), so its pin counts as early
    # only while its earliest register lies further below the latest than
    # that span, plus 0.02 ns. Held to the window alone, a partition that is
    # itself the latest sink was delayed again in every pass, and the latest
    # arrival with it.
    set early [dict create]
    set shortfall [dict create]
    foreach sink $sinks {
      lassign $sink iterm arrival span
      set allowed [expr {max($window, $span + 0.02)}]
      if { $arrival < $latest - $allowed } {
        set name [[$iterm getNet] getName]
        dict lappend early $name $iterm
        set missing [expr {$latest - $allowed - $arrival}]
        if { ![dict exists $shortfall $name] || $missing > [dict get $shortfall $name] } {
          dict set shortfall $name $missing
        }
      }
    }
    utl::info FLW 908 "$root pass $pass: latest sink at [format %.3f $latest] ns, sinks on [dict size $early] nets earlier than [format %.3f [expr {$latest - $window}]] ns"
    if { [dict size $early] == 0 } {
      return
    }
    dict for {name loads} $early {
      delay_loads [$block findNet $name] $loads $cell
      if { [dict get $shortfall $name] > 0.4 } {
        set buffer [$block findInst clock_balance_$::clock_balance_cells]
        set input [$buffer findITerm A]
        delay_loads [$input getNet] [list $input] sg13g2_dlygate4sd3_1
      }
    }
  }
}

# Latest register arrival behind a clock net, a partition's longest path included
proc latest_arrival { root } {
  set latest 0.0
  foreach iterm [clock_sinks [[ord::get_db_block] findNet $root]] {
    if { [[[$iterm getInst] getMaster] isBlock] && [[[$iterm getInst] getMaster] getName] ne "prp_corr" } {
      continue
    }
    set window_arrivals [sink_arrival $iterm]
    if { $window_arrivals ne "" } {
      set latest [expr {max($latest, [lindex $window_arrivals 1])}]
    }
  }
  return $latest
}

# Delays the scan leg of a root multiplexer until the registers behind it
# arrive within a step of a target, in shift mode
proc delay_scan_leg { mux target step cell } {
  set block [ord::get_db_block]
  set inst [$block findInst $mux]
  set output [[$inst findITerm X] getNet]
  for { set count 0 } { $count < 20 } { incr count } {
    estimate_parasitics -placement
    set arrivals {}
    foreach iterm [clock_sinks $output] {
      if { [[[$iterm getInst] getMaster] isBlock] && [[[$iterm getInst] getMaster] getName] ne "prp_corr" } {
        continue
      }
      set window_arrivals [sink_arrival $iterm]
      if { $window_arrivals ne "" } {
        lappend arrivals [mean $window_arrivals]
      }
    }
    set shortfall [expr {$target - [mean $arrivals]}]
    if { $shortfall < $step } {
      break
    }
    set leg [$inst findITerm A1]
    delay_loads [$leg getNet] [list $leg] $cell
  }
  utl::info FLW 909 "$mux: $count cells of $cell on the scan leg, registers at [format %.3f [mean $arrivals]] ns against $target"
}

# Delay at the head of a top branch. Cells go in one after another between
# the branch's gate and the tree below it, until the mean arrival of the
# branch's sinks lies within a step of the target.
proc delay_branch { gate target step cell } {
  set block [ord::get_db_block]
  set inst [$block findInst $gate]
  if { $inst eq "NULL" } {
    utl::error FLW 921 "No branch gate $gate"
  }
  set output [[$inst findITerm GCLK] getNet]
  for { set count 0 } { $count < 12 } { incr count } {
    estimate_parasitics -placement
    set arrivals {}
    foreach iterm [clock_sinks $output] {
      set window_arrivals [sink_arrival $iterm]
      if { $window_arrivals ne "" } {
        lappend arrivals [mean $window_arrivals]
      }
    }
    if { [llength $arrivals] == 0 } {
      utl::error FLW 922 "No timed sink behind $gate"
    }
    if { $target - [mean $arrivals] < $step } {
      break
    }
    delay_loads $output [net_loads $output] $cell
  }
  utl::info FLW 923 "$gate: $count cells of $cell, [llength $arrivals] sinks at [format %.3f [mean $arrivals]] ns against [format %.3f $target]"
}

# Clock buffers of a free-running branch at the smallest size that keeps the
# slew at their loads within a limit. A branch that runs in idle pays for
# every size step, while the tree builder sizes every branch for the trunk.
# Leaves go first, since a smaller load lets its driver shrink too.
proc downsize_branch { net limit } {
  set levels {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set level {}
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if { ![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|dlygate)} $name] } {
          continue
        }
        set output [[$inst findITerm X] getNet]
        if { $output eq "NULL" } {
          continue
        }
        if { [string match sg13g2_buf_* $name] } {
          lappend level $inst
        }
        lappend next $output
      }
    }
    if { [llength $level] > 0 } {
      lappend levels $level
    }
    set nets $next
  }
  estimate_parasitics -placement
  set resized 0
  set count 0
  foreach level [lreverse $levels] {
    foreach inst $level {
      incr count
      set original [$inst getMaster]
      set loads [lmap iterm [net_loads [[$inst findITerm X] getNet]] {
        get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }]
      foreach size {2 4 8 16} {
        set master [[ord::get_db] findMaster sg13g2_buf_$size]
        if { $master eq $original } {
          break
        }
        $inst swapMaster $master
        set slew 0.0
        foreach pin $loads {
          set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
        if { $slew <= $limit } {
          incr resized
          break
        }
        $inst swapMaster $original
      }
    }
  }
  utl::info FLW 925 "[$net getName]: $resized of $count clock buffers made smaller, load slew at most $limit ns"
}

# Mean register arrival of the partitions, behind their clock pins
proc partition_arrival {} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq "prp_corr" } {
      set window_arrivals [sink_arrival [$inst findITerm clk_core]]
      if { $window_arrivals ne "" } {
        lappend arrivals [mean $window_arrivals]
      }
    }
  }
  if { [llength $arrivals] != 4 } {
    utl::error FLW 924 "Clock arrival found at [llength $arrivals] of four partitions"
  }
  return [mean $arrivals]
}

# Partition latency behind its clock pin, from its slow view
proc partition_latency {} {
  set text [read [open [file dirname $::env(FLOW_DIR)]/build/prp_corr/views/prp_corr_slow.lib]]
  set latency {}
  foreach kind {min max} {
    regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[-0-9.eE\]+)\"\\);" $text -> value
    lappend latency $value
  }
  return $latency
}

set ::partition_latency [partition_latency]
utl::info FLW 910 "Partition latency behind its clock pin: $::partition_latency ns"
