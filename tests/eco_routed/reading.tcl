# Electrical misses read by the routed ECO, on one case (ECO_READING_CASE)
set case $::env(ECO_READING_CASE)
set work $::env(ECO_READING_WORK)
set failed 0

proc fail { text } {
  puts "FAIL $text"
  incr ::failed
}

proc finish {} {
  if { $::failed > 0 } {
    puts "eco_reading $::case: $::failed failed"
    exit 1
  }
  puts "eco_reading $::case: passed"
  exit 0
}

# Procs of the routed ECO, without its flow
set script $::env(ECO_ROUTED_SCRIPT)
if { ![file exists $script] } {
  fail "missing $script"
  finish
}
set channel [open $script]
set command ""
foreach line [split [read $channel] \n] {
  append command $line \n
  if { [info complete $command] } {
    if { [regexp {^\s*proc\s} $command] } {
      eval $command
    }
    set command ""
  }
}
close $channel
if { [info procs electrical_violations] eq "" } {
  fail "no electrical_violations in $script"
  finish
}

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
set ::env(CORNERS) {slow fast}
set cell_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}

# A reading that gives counts alone is judged by its counts
proc misses_of { figures } {
  if { ![dict exists $figures misses] } {
    return {}
  }
  return [dict get $figures misses]
}

proc old_report_lines {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 5
  set report [sta::redirect_string_end]
  set lines {}
  foreach line [split $report \n] {
    if { [string match "*(VIOLATED)*" $line] } {
      lappend lines [string trim $line]
    }
  }
  return $lines
}

proc report_readings { figures } {
  set old [old_report_lines]
  foreach line $old {
    puts "old   both corners: $line"
  }
  if { [llength $old] == 0 } {
    puts "old   both corners: no violator"
  }
  foreach miss [misses_of $figures] {
    lassign $miss corner kind name
    puts "new   $corner: max $kind $name"
  }
  puts [format "count slew %d, capacitance %d, fanout %d, constant %d" [dict get $figures slew] \
    [dict get $figures capacitance] [dict get $figures fanout] [dict get $figures constant]]
}

# Capacitance slack of one net's driver at one corner, in pF
proc capacitance_slack { net corner } {
  sta::redirect_string_begin
  report_check_types -max_capacitance -verbose -digits 6 -scenes $corner -net [get_nets $net]
  set report [sta::redirect_string_end]
  if { ![regexp {Slack +(-?[0-9.]+)} $report -> slack] } {
    fail "no capacitance slack of $net at $corner"
    finish
  }
  return $slack
}

if { $case eq "parser" } {
  # Bad reports that the reading must refuse
  if { [info procs check_report_misses] eq "" } {
    fail "no check_report_misses in $script"
    finish
  }
  set header "Pin                                    Limit     Cap   Slack\n------------------------------------------------------------"
  set good "max slew\n\nPin                                    Limit    Slew   Slack\n---\nu_a/X    2.5074    2.6000   -0.0926 (VIOLATED)\n\nmax capacitance\n\n$header\nu_b/X    0.3000    0.3004   -0.0004 (VIOLATED)\n\nu_c/X    0.3000    0.1000    0.2000 (MET)\n\nmax fanout\n\nPin                                   Limit Fanout  Slack\n---\nu_d/X    8    3    5 (MET)\nu_f/X    8    9 (VIOLATED)\n"
  set cases [list \
    good {} $good \
    split_line FLW-0954 [string map {"u_b/X    0.3000" "u_b/X\n    0.3000"} $good] \
    outside_section FLW-0953 "u_e/X    0.3000    0.3004   -0.0004 (VIOLATED)\n$good" \
    missing_section FLW-0957 [string range $good 0 [string first "max fanout" $good]-1] \
    slew_without_slack FLW-0954 [string map {"2.6000   -0.0926" "2.6000"} $good] \
    cut_report FLW-0956 $good]
  foreach {name code text} $cases {
    set count [expr {$name eq "cut_report" ? 2 : 1000}]
    set status [catch { check_report_misses $text $count } result]
    if { $code eq "" } {
      if { $status != 0 || $result ne {slew u_a/X capacitance u_b/X fanout u_f/X} } {
        fail "$name: read as '$result'"
      } else {
        puts "ok    $name: $result"
      }
    } elseif { $status == 0 || ![string match "*$code*" $::errorInfo$result] } {
      fail "$name: not refused with $code ($result)"
    } else {
      puts "ok    $name refused: $result"
    }
  }
  finish
}

if { $case eq "near_limit" } {
  # Three buffers drive output ports through extracted wires. u_slow misses
  # its 0.3 pF by 0.4 fF at the slow corner only, u_fast by 5 fF at the fast
  # corner only, and u_met meets both.
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  define_corners slow fast
  foreach corner {slow fast} {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
  }
  file mkdir $work
  set channel [open $work/near_limit.v w]
  puts $channel "module near_limit (a, y_slow, y_fast, y_met);"
  puts $channel "  input a;"
  puts $channel "  output y_slow, y_fast, y_met;"
  foreach name {slow fast met} {
    puts $channel "  sg13g2_buf_1 u_$name (.A(a), .X(y_$name));"
  }
  puts $channel "endmodule"
  close $channel
  read_verilog $work/near_limit.v
  link_design near_limit
  set loads {slow {y_slow 0.3004 y_fast 0.2900 y_met 0.1000} fast {y_slow 0.2360 y_fast 0.3050 y_met 0.0786}}
  foreach corner {slow fast} {
    set channel [open $work/near_limit_$corner.spef w]
    puts $channel "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"near_limit\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
    puts $channel "*DESIGN_FLOW \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
    puts $channel "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n*PORTS\na I\ny_slow O\ny_fast O\ny_met O\n"
    dict for {net total} [dict get $loads $corner] {
      set driver u_[string range $net 2 end]
      set half [expr {$total / 2.0}]
      puts $channel "*D_NET $net $total\n*CONN\n*P $net O\n*I $driver:X O\n*CAP\n1 $driver:X $half\n2 $net $half"
      puts $channel "*RES\n1 $driver:X $net 10\n*END\n"
    }
    close $channel
    read_spef -corner $corner $work/near_limit_$corner.spef
  }

  # The case as intended
  set slow_slack [capacitance_slack y_slow slow]
  set fast_slack [capacitance_slack y_fast fast]
  puts "case  u_slow/X slack [capacitance_slack y_slow slow] pF slow, [capacitance_slack y_slow fast] pF fast"
  puts "case  u_fast/X slack [capacitance_slack y_fast slow] pF slow, [capacitance_slack y_fast fast] pF fast"
  if { !($slow_slack < 0 && $slow_slack > -0.001) || [capacitance_slack y_slow fast] < 0 } {
    fail "u_slow/X does not miss by under 1 fF at the slow corner alone"
  }
  if { !($fast_slack < 0) || [capacitance_slack y_fast slow] < 0 } {
    fail "u_fast/X does not miss at the fast corner alone"
  }

  set figures [electrical_violations]
  report_readings $figures
  if { [dict get $figures capacitance] != 2 || [dict get $figures slew] != 0 || [dict get $figures fanout] != 0 } {
    fail "counts slew [dict get $figures slew], capacitance [dict get $figures capacitance], fanout [dict get $figures fanout], expected 0, 2 and 0"
  }
  if { [dict exists $figures misses]
       && [lsort [misses_of $figures]] ne [lsort {{slow capacitance u_slow/X} {fast capacitance u_fast/X}}] } {
    fail "misses read as '[misses_of $figures]'"
  }
  finish
}

if { $case eq "release" } {
  # The routed ECO's first reading at the top: the eco variant's routed
  # database and the routed ECO's extraction before its first round
  set database $::env(ECO_READING_DB)
  set spef $::env(ECO_READING_SPEF)
  foreach file [list $database ${spef}_slow.spef ${spef}_fast.spef $::env(ECO_READING_SDC)] {
    if { ![file exists $file] } {
      fail "missing $file"
      finish
    }
  }
  define_corners slow fast
  read_db $database
  set block [ord::get_db_block]
  set masters {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [[$inst getMaster] isBlock] && $master ni $masters } {
      lappend masters $master
    }
  }
  set limits [dict create]
  foreach corner {slow fast} {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
    foreach master $masters {
      if { $master eq "prp_corr" } {
        set view $::env(PARTITION_VIEWS)/prp_corr_$corner.lib
      } else {
        set view $kit/${master}_[dict get $sram_corners $corner].lib
      }
      if { ![file exists $view] } {
        fail "missing timing view $view"
        finish
      }
      read_liberty -corner $corner $view
      if { $master ne "prp_corr" } {
        set channel [open $view]
        set text [read $channel]
        close $channel
        foreach {-> value} [regexp -all -inline {max_capacitance\s*:\s*([0-9.eE+-]+)} $text] {
          if { ![dict exists $limits $corner $master] || $value < [dict get $limits $corner $master] } {
            dict set limits $corner $master $value
          }
        }
      }
    }
  }
  set ::clock_tree_built 1
  source $::env(ECO_READING_SDC)
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner ${spef}_$corner.spef
  }

  # SRAM outputs over their Liberty limit, from report_net at each corner
  set reference {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![dict exists $limits slow $master] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      set name [$inst getName]/[[$iterm getMTerm] getName]
      foreach corner {slow fast} {
        sta::redirect_string_begin
        report_net -scene $corner -digits 6 [get_full_name [get_nets -of_objects [get_pins $name]]]
        set text [sta::redirect_string_end]
        if { [regexp {Number of loads: *0\y} $text] } {
          continue
        }
        if { ![regexp {Total capacitance: *([0-9.]+)(-([0-9.]+))?\s} $text -> low - high] } {
          fail "no total capacitance of $name"
          finish
        }
        set total [expr {$high eq "" ? $low : $high}]
        if { $total > [dict get $limits $corner $master] } {
          lappend reference [list $corner capacitance $name]
          puts [format "net   %s: %s %.5f pF against %.5f" $corner $name $total [dict get $limits $corner $master]]
        }
      }
    }
  }
  if { [llength $reference] == 0 } {
    puts "note  no SRAM output over its limit in this build, so this case tells the readings apart on nothing"
  }

  set figures [electrical_violations]
  report_readings $figures
  foreach miss $reference {
    if { [dict exists $figures misses] && $miss ni [misses_of $figures] } {
      fail "[lindex $miss 2] over its limit at the [lindex $miss 0] corner, not read"
    }
  }
  set over [llength [lsort -unique [lmap miss $reference {lindex $miss 2}]]]
  if { [dict get $figures capacitance] < $over } {
    fail "[dict get $figures capacitance] capacitance misses read, $over SRAM outputs over their limit"
  }
  finish
}

fail "unknown case $case"
finish
