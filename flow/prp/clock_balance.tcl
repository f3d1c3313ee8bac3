# Clock balance of the top after the tree builder, shared by both modes

# Clock wire values
# The balance below runs on placement estimates. With the platform's clock
# wire values (2.49 ohm and 0.145 fF a micron) the estimate put release 1.0's
# routed top core registers 0.27 to 0.44 ns late against its extraction (5th
# to 95th percentile) and the partitions' clock pins 0.24 ns late, so leaves
# balanced on it came out up to 0.2 ns early against the partitions, and the
# flat core domain 0.09 ns over its skew limit (runs/prp-clock-estimate.rst).
# Releases up to 1.3 set the platform's Metal4 values here (0.63 ohm and
# 0.166 fF a micron). Every estimate now takes the clock wire values fitted
# to the kit's extraction (flow/wire_rc.tcl, 0.44 ohm and 0.149 fF a micron
# nominal, scaled to each corner), which the session has already read, so
# the balance, the shift-mode legs and the repairs share one estimate.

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
proc delay_loads { net loads cell {prefix clock_balance} } {
  set block [ord::get_db_block]
  set index [incr ::clock_balance_cells]
  while { [$block findInst ${prefix}_$index] ne "NULL" || [$block findNet ${prefix}_net_$index] ne "NULL" } {
    set index [incr ::clock_balance_cells]
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${prefix}_$index]
  set output [odb::dbNet_create $block ${prefix}_net_$index]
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
  return $inst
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

# Clock pins of registers and partitions that count in a domain's window.
# SRAM clock pins hang on their output registers' leaves and move with them.
proc window_sinks { net } {
  set sinks {}
  foreach iterm [clock_sinks $net] {
    set master [[$iterm getInst] getMaster]
    if { [$master isBlock] && [$master getName] ne "prp_corr" } {
      continue
    }
    lappend sinks $iterm
  }
  return $sinks
}

# Clock sinks at or below one load of a clock net
proc load_sinks { iterm } {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if { [$master isBlock] || ([$master isSequential] && ![string match sg13g2_*lgcp_* [$master getName]]) } {
    return [window_sinks_of_pin $iterm]
  }
  if { [string match sg13g2_*lgcp_* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK" } {
    return {}
  }
  set sinks {}
  foreach output [$inst getITerms] {
    if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
      lappend sinks {*}[window_sinks [$output getNet]]
    }
  }
  return $sinks
}

proc clock_sink { iterm } {
  set master [[$iterm getInst] getMaster]
  if { [string match sg13g2_*lgcp_* [$master getName]] } {
    return [expr {[[$iterm getMTerm] getName] ne "CLK"}]
  }
  return [expr {[$master isBlock] || [$master isSequential]}]
}

proc window_sinks_of_pin { iterm } {
  set master [[$iterm getInst] getMaster]
  if { [$master isBlock] && [$master getName] ne "prp_corr" } {
    return {}
  }
  return [list $iterm]
}

# How much later each sink below a load may come, and must come: a register
# must lie within the window of the latest sink, and a partition's earliest
# register within the partition's own span of it. A partition must then end
# within 0.02 ns of the latest, which no cell hits exactly, and a branch whose
# own spread nearly fills the window leaves as little room. So a delay may
# take a register 0.05 ns and a partition 0.1 ns past the latest sink that
# the balance started from, and the windows of the sinks visited after it
# move up with the new latest.
set ::register_overshoot 0.05
set ::balance_tolerance 0.01
set ::partition_overshoot 0.1
proc load_window { iterm latest window margin } {
  set needs {}
  set heads {}
  foreach sink [load_sinks $iterm] {
    set window_arrivals [sink_arrival $sink]
    if { $window_arrivals eq "" } {
      continue
    }
    lassign $window_arrivals first last
    if { $last > $first } {
      lappend needs [expr {$latest - ($last - $first + 0.02) - $first}]
      lappend heads [expr {$::balance_ceiling + $::partition_overshoot - $last}]
    } else {
      set sink_window $window
      if { [dict exists $::port_registers [[$sink getInst] getName]] } {
        set sink_window $::port_window
      }
      lappend needs [expr {$latest - $sink_window + $margin - $first}]
      lappend heads [expr {$::balance_ceiling + $::register_overshoot - $last}]
    }
  }
  if { [llength $needs] == 0 } {
    return ""
  }
  return [list [tcl::mathfunc::min {*}$needs] [tcl::mathfunc::max {*}$needs] [tcl::mathfunc::min {*}$heads]]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# A clock gate's enable is timed against its clock pin, and some enables
# come straight from ports (host_in_valid), so no delay goes in ahead of a
# gate. Its branch is delayed below it instead, where the delay also stops
# with the gate.
proc gated_below { iterm } {
  set loads [list $iterm]
  while { [llength $loads] > 0 } {
    set next {}
    foreach load $loads {
      set master [[$load getInst] getMaster]
      if { [string match sg13g2_*lgcp_* [$master getName]] } {
        return 1
      }
      if { [clock_sink $load] } {
        continue
      }
      foreach output [[$load getInst] getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend next {*}[net_loads [$output getNet]]
        }
      }
    }
    set loads $next
  }
  return 0
}

proc pin_of { iterm } {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc early_arrival { iterms } {
  set arrivals {}
  foreach iterm $iterms {
    set window_arrivals [sink_arrival $iterm]
    if { $window_arrivals ne "" } {
      lappend arrivals [lindex $window_arrivals 0]
    }
  }
  return [tcl::mathfunc::min {*}$arrivals]
}

proc load_slew { iterms } {
  set slew 0.0
  foreach iterm $iterms {
    set slew [expr {max($slew, [get_property [pin_of $iterm] slew_max])}]
  }
  return $slew
}

proc master_area { names } {
  set area 0
  foreach name $names {
    set master [[ord::get_db] findMaster $name]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  return $area
}

# Delay in front of a group of loads of a clock net, sized to what the group
# needs. One buffer or delay cell goes in first and its size is chosen by
# timing each candidate in place. Where no single cell gives the group's
# common shortfall, a second cell goes ahead of it, and then a third. The
# pick is the smallest structure that covers the target without passing the
# upper bound; failing that, the one with the most delay below it, and a
# stage that does not help is taken out again.
set ::balance_singles {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
  sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::balance_drivers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::balance_heads {sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Nets whose early loads get a delay for each place they lie in, and the
# distance that parts two places
set ::balance_split_nets {}
set ::balance_split_gap 200.0

proc remove_stage { cell } {
  set input [[$cell findITerm A] getNet]
  set output [[$cell findITerm X] getNet]
  set loads [net_loads $output]
  odb::dbInst_destroy $cell
  foreach load $loads {
    set owner [$load getInst]
    set kept [$owner isDoNotTouch]
    $owner setDoNotTouch 0
    $load disconnect
    $load connect $input
    $owner setDoNotTouch $kept
  }
  odb::dbNet_destroy $output
}

proc sized_delay { net loads common target upper slew_limit } {
  set block [ord::get_db_block]
  set sinks {}
  foreach load $loads {
    lappend sinks {*}[load_sinks $load]
  }
  set before [early_arrival $sinks]
  set cells {}
  set picks {}
  foreach stages {1 2 3} {
    if { $stages == 1 } {
      delay_loads $net $loads sg13g2_buf_1
      lappend cells [$block findInst clock_balance_$::clock_balance_cells]
      set choices [lmap name $::balance_singles { list $name }]
    } else {
      set input [[lindex $cells 0] findITerm A]
      delay_loads [$input getNet] [list $input] sg13g2_buf_1
      set cells [linsert $cells 0 [$block findInst clock_balance_$::clock_balance_cells]]
      set choices {}
      foreach head $::balance_heads {
        foreach driver $::balance_drivers {
          if { $stages == 2 } {
            lappend choices [list $head $driver]
          } else {
            foreach middle {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
              lappend choices [list $head $middle $driver]
            }
          }
        }
      }
    }
    estimate_parasitics -placement
    set best ""
    foreach choice $choices {
      foreach cell $cells name $choice {
        $cell swapMaster [[ord::get_db] findMaster $name]
      }
      set delay [expr {[early_arrival $sinks] - $before}]
      if { $delay > $upper || [load_slew $loads] > $slew_limit } {
        continue
      }
      set area [master_area $choice]
      set covers [expr {$delay >= $target}]
      set score [list $covers [expr {$covers ? -$area : $delay}]]
      if { $best eq "" || [lindex $score 0] > [lindex $best 0]
           || ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] > [lindex $best 1]) } {
        set best [list {*}$score $choice $delay]
      }
    }
    lappend picks $best
    if { $best ne "" && [lindex $best 0] } {
      break
    }
  }

  # The last stage that helped
  set pick ""
  foreach best $picks {
    if { $best ne "" && ($pick eq "" || [lindex $best 3] > [lindex $pick 3] + 0.02) } {
      set pick $best
    }
  }
  if { $pick eq "" } {
    utl::warn FLW 926 "[$net getName]: no delay within [format %.3f $upper] ns and the slew limit"
    foreach cell $cells {
      remove_stage $cell
    }
    estimate_parasitics -placement
    return [list {} 0.0]
  }
  while { [llength $cells] > [llength [lindex $pick 2]] } {
    remove_stage [lindex $cells 0]
    set cells [lrange $cells 1 end]
  }
  foreach cell $cells name [lindex $pick 2] {
    $cell swapMaster [[ord::get_db] findMaster $name]
  }
  estimate_parasitics -placement
  return [list [lindex $pick 2] [lindex $pick 3]]
}

# Registers that capture from or launch to the ports of a name pattern
proc port_registers { pattern } {
  set registers [dict create]
  if { $pattern eq "" } {
    return $registers
  }
  set inputs [get_ports -filter "direction == input" $pattern]
  set outputs [get_ports -filter "direction == output" $pattern]
  foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
  }
  foreach path [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 1] {
    dict set registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
  }
  if { [dict size $registers] == 0 } {
    utl::error FLW 946 "no registers on paths of the ports $pattern"
  }
  utl::info FLW 945 "[dict size $registers] registers on paths of [llength $inputs] inputs and [llength $outputs] outputs $pattern"
  return $registers
}

# Window balance of a clock domain as a designed delay structure. The nets of
# the tree are visited from the root down. At each net the loads whose every
# sink lies early share one sized delay, as much as their least early sink
# needs, so that a whole gated unit or a partition pair is delayed once ahead
# of its gate or trunk. What is left reaches the leaves, where one sized cell
# goes in front of the early registers of each leaf net.
proc balance_tree { root window margin slew_limit {ports ""} {port_window 0.0} } {
  set block [ord::get_db_block]
  set ::port_window $port_window
  set ::port_registers [port_registers $ports]
  estimate_parasitics -placement
  set latest [latest_arrival $root]
  set first_latest $latest
  set ::balance_ceiling $latest
  set nets [list [$block findNet $root]]
  set inserted 0
  set area 0.0
  set seen [dict create]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    set group {}
    set bounds_of [dict create]
    foreach load [net_loads $net] {
      if { [gated_below $load] } {
        continue
      }
      set bounds [load_window $load $latest $window $margin]
      if { $bounds eq "" } {
        continue
      }
      lassign $bounds need most head
      if { $need > $::balance_tolerance } {
        lappend group $load
        dict set bounds_of $load $bounds
      }
    }
    # On a net whose loads lie in places far apart (the core free gate's,
    # which reaches the core and the host fence), each place gets a delay of
    # its own beside its loads, so that no delay cell drives both
    set subgroups [list $group]
    if { [llength $group] > 1 && [$net getName] in $::balance_split_nets } {
      set subgroups [location_clusters $group [ord::microns_to_dbu $::balance_split_gap]]
      utl::info FLW 972 "[$net getName]: [llength $group] early loads in [llength $subgroups] places, a delay for each"
    }
    set kept {}
    foreach subgroup $subgroups {
      if { [llength $subgroup] == 0 } {
        continue
      }
      set common ""
      set target ""
      set upper ""
      foreach load $subgroup {
        lassign [dict get $bounds_of $load] need most head
        set common [expr {$common eq "" ? $need : min($common, $need)}]
        set target [expr {$target eq "" ? min($most, $head) : max($target, min($most, $head))}]
        set upper [expr {$upper eq "" ? $head : min($upper, $head)}]
      }
      lassign [sized_delay $net $subgroup $common [expr {min($target, $upper)}] $upper $slew_limit] cells delay
      set latest [expr {max($latest, [latest_arrival $root])}]
      incr inserted [llength $cells]
      set area [expr {$area + [master_area $cells]}]
      utl::info FLW 927 "[$net getName]: [llength $subgroup] loads [format %.3f $common] to [format %.3f $target] ns early, $cells adds [format %.3f $delay] ns"
      # The group now hangs on the new cell and is visited again there, unless
      # the cell gave too little to matter
      set moved [[lindex $subgroup 0] getNet]
      set stage [[net_driver $moved] getInst]
      while { [string match clock_balance_* [$stage getName]] && [[$stage findITerm A] getNet] ne $net } {
        set inner [[$stage findITerm A] getNet]
        dict set seen [$inner getName] 1
        set stage [[net_driver $inner] getInst]
      }
      if { $delay >= 0.02 } {
        lappend nets $moved
      } else {
        dict set seen [$moved getName] 1
        lappend kept {*}$subgroup
      }
    }
    set group $kept
    foreach load [net_loads $net] {
      if { [lsearch -exact $group $load] >= 0 && [$load getNet] eq $net } {
        continue
      }
      if { [clock_sink $load] } {
        continue
      }
      foreach output [[$load getInst] getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend nets [$output getNet]
        }
      }
    }
    foreach load $group {
      if { ![clock_sink $load] } {
        foreach output [[$load getInst] getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  utl::info FLW 908 "$root: latest sink at [format %.3f $first_latest] ns before and [format %.3f $latest] ns after, $inserted cells of [format %.1f $area] um2 in the window balance"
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

# Tree of a compact branch rebuilt for its loads
# The tree builder sizes its levels for the whole domain, and on the core free
# cluster (72 registers in 100 by 90 um) it built 34 cells. The branch's
# buffers and dummy loads go, and its sinks are taken cluster by cluster, in
# rows, a group of at most fanout to one leaf buffer at their centre, with as
# many levels above as the fanout limit needs.
proc rebuild_branch { net fanout cell } {
  set block [ord::get_db_block]
  set sinks {}
  set cells {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set next {}
    foreach branch_net $nets {
      foreach iterm [net_loads $branch_net] {
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if { [string match sg13g2_buf_* $name] } {
          lappend cells $inst
          set output_net [[$inst findITerm X] getNet]
          if { $output_net ne "NULL" } {
            lappend next $output_net
          }
        } elseif { [string match clkload* [$inst getName]] } {
          lappend cells $inst
        } elseif { [[$inst getMaster] isSequential] && ![string match sg13g2_*lgcp_* $name] } {
          lappend sinks $iterm
        } else {
          utl::error FLW 948 "[$net getName]: [$inst getName] ($name) is neither a buffer nor a register"
        }
      }
    }
    set nets $next
  }
  set old_nets {}
  foreach inst $cells {
    set output [$inst findITerm X]
    if { $output ne "NULL" && [$output getNet] ne "NULL" } {
      lappend old_nets [$output getNet]
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
  }
  foreach inst $cells {
    odb::dbInst_destroy $inst
  }
  foreach old_net $old_nets {
    odb::dbNet_destroy $old_net
  }
  foreach iterm $sinks {
    $iterm connect $net
  }

  # Clusters of sinks, each in rows, serpentine, cut into groups
  # The branch reaches more than one fence, and a group that took sinks from
  # two of them would run its leaf wire between them. Each level is first
  # split into clusters (sinks within 50 um of another), and each cluster
  # gets groups of its own.
  set level $sinks
  set depth 0
  set built 0
  while { [llength $level] > $fanout || $depth == 0 } {
    set upper {}
    set clusters [location_clusters $level [ord::microns_to_dbu 50]]
    # Clusters too small to cut the level down are taken as one
    set groups 0
    foreach cluster $clusters {
      incr groups [expr {int(ceil([llength $cluster] / double($fanout)))}]
    }
    if { $groups >= [llength $level] } {
      set clusters [list $level]
    }
    foreach cluster $clusters {
      set cluster [lsort -command compare_location $cluster]
      set groups [expr {int(ceil([llength $cluster] / double($fanout)))}]
      set size [expr {int(ceil([llength $cluster] / double($groups)))}]
      for { set first 0 } { $first < [llength $cluster] } { incr first $size } {
        set buffer [delay_loads $net [lrange $cluster $first [expr {$first + $size - 1}]] $cell clock_free_tree]
        lappend upper [$buffer findITerm A]
        incr built
      }
    }
    utl::info FLW 966 "[$net getName]: level [expr {$depth + 1}] of [llength $level] loads in [llength $clusters] clusters"
    set level $upper
    incr depth
  }
  utl::info FLW 949 "[$net getName]: [llength $cells] tree cells replaced by $built buffers in $depth levels for [llength $sinks] sinks"
}

# Loads in single-linkage clusters: two loads whose instances lie within gap
# of each other (Manhattan distance of their origins) share a cluster
proc location_clusters { iterms gap } {
  set count [llength $iterms]
  set points {}
  foreach iterm $iterms {
    lappend points [[$iterm getInst] getLocation]
  }
  set cluster_of {}
  for { set index 0 } { $index < $count } { incr index } {
    lappend cluster_of -1
  }
  set clusters {}
  for { set seed 0 } { $seed < $count } { incr seed } {
    if { [lindex $cluster_of $seed] >= 0 } {
      continue
    }
    set id [llength $clusters]
    lset cluster_of $seed $id
    set members [list $seed]
    for { set next 0 } { $next < [llength $members] } { incr next } {
      lassign [lindex $points [lindex $members $next]] x y
      for { set other 0 } { $other < $count } { incr other } {
        if { [lindex $cluster_of $other] >= 0 } {
          continue
        }
        lassign [lindex $points $other] ox oy
        if { abs($ox - $x) + abs($oy - $y) <= $gap } {
          lset cluster_of $other $id
          lappend members $other
        }
      }
    }
    lappend clusters [lmap member $members { lindex $iterms $member }]
  }
  return $clusters
}

proc compare_location { a b } {
  lassign [[$a getInst] getLocation] ax ay
  lassign [[$b getInst] getLocation] bx by
  set row_height [ord::microns_to_dbu 15.12]
  set arow [expr {$ay / $row_height}]
  set brow [expr {$by / $row_height}]
  if { $arow != $brow } {
    return [expr {$arow < $brow ? -1 : 1}]
  }
  if { $arow % 2 } {
    return [expr {$bx - $ax}]
  }
  return [expr {$ax - $bx}]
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
