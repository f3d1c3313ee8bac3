# Clock balance of the top after the tree builder, shared by both modes

# Registers behind a clock net, through buffers, inverters and clock gates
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
        if { [$master isBlock] || [$master isSequential] } {
          if { [[$iterm getMTerm] getSigType] eq "CLOCK" || [$master getName] eq "prp_corr" || [$master isSequential] } {
            lappend sinks $iterm
          }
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

proc mean { values } {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Delays every leaf net whose earliest sink lies more than a window below the
# latest one by a buffer in front of its loads, a pass at a time
proc balance_leaves { root window passes } {
  set block [ord::get_db_block]
  for { set pass 0 } { $pass < $passes } { incr pass } {
    estimate_parasitics -placement
    set leaves [dict create]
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
      set net [[$iterm getNet] getName]
      if { ![dict exists $leaves $net] || [dict get $leaves $net] > $arrival } {
        dict set leaves $net $arrival
      }
    }
    set early {}
    dict for {net arrival} $leaves {
      if { $arrival < $latest - $window } {
        lappend early $net
      }
    }
    utl::info FLW 908 "$root pass $pass: latest sink at [format %.3f $latest] ns, [llength $early] leaves earlier than [format %.3f [expr {$latest - $window}]] ns"
    if { [llength $early] == 0 } {
      return
    }
    foreach net $early {
      insert_buffer -net $net -buffer_cell sg13g2_buf_2
    }
  }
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
    insert_buffer -net [[$inst findITerm A1] getNet] -load_pins [get_pins $mux/A1] -buffer_cell $cell
  }
  utl::info FLW 909 "$mux: $count cells of $cell on the scan leg, registers at [format %.3f [mean $arrivals]] ns against $target"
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
