# Hold at the fast corner by class of endpoint, one level and mode a session:
#   HOLD_LEVEL=prp HOLD_MODE=func [HOLD_DB=...] [HOLD_SPEF=...] [HOLD_SDC=...] [HOLD_CONFIG=...] [HOLD_CELL_LIB=...]
#   [PARTITION_VIEWS=dir] openroad -exit scripts/hold_closure.tcl
set level $::env(HOLD_LEVEL)
set mode $::env(HOLD_MODE)
set failed 0

proc env_or { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

proc fail { text } {
  puts "FAIL $text"
  incr ::failed
}

proc finish {} {
  if { $::failed > 0 } {
    puts "hold_closure: $::failed failed"
    exit 1
  }
  puts "hold_closure: passed"
  exit 0
}

# Sign-off's export of the final database, which its SPEF was extracted from. The
# export takes the escapes out of the names that the tree builder gave under a
# kept module, and on the flow's own 6_final.odb the top's 324 such clock nets
# found no parasitics.
set database [env_or HOLD_DB build/signoff/$level/layout/final.odb]
set spef [env_or HOLD_SPEF build/signoff/$level/parasitics/fast_1p32V_m40C.spef]
set sdc [env_or HOLD_SDC constraints/${level}_$mode.sdc]
set config [env_or HOLD_CONFIG signoff/$level.toml]
set views [env_or PARTITION_VIEWS build/prp_corr/views]
foreach file [list $database $spef $sdc $config] {
  if { ![file exists $file] } {
    fail "missing $file"
    finish
  }
}

# Classes, in the order in which an endpoint is tried, and where each exists
set classes {scan reset crossing sram partition host_fe rest}
set class_title [dict create scan "scan chains and lockup latches" reset "reset synchronizers and reset tree" \
  crossing "crossings and synchronizers" sram "SRAM macro inputs" partition "partition ports" \
  host_fe "host and front-end ports" rest "the rest"]
set present [dict create \
  prp {scan reset crossing sram partition host_fe rest} \
  prp_corr {scan reset sram partition rest}]
if { ![dict exists $present $level] } {
  fail "unknown level $level"
  finish
}

# Layout and fast-corner views
read_db $database
set block [ord::get_db_block]
if { [$block getName] ne $level } {
  fail "$database holds [$block getName], not $level"
  finish
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# Standard cells from the platform's Liberty, the copy that sign-off reads
set cell_lib [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2/lib
set views_read [list [env_or HOLD_CELL_LIB $cell_lib/sg13g2_stdcell_fast_1p32V_m40C.lib]]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  if { $master eq "prp_corr" } {
    set view $views/prp_corr_fast.lib
  } else {
    set view $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
  }
  if { [lsearch -exact $views_read $view] < 0 } {
    lappend views_read $view
  }
}
foreach view $views_read {
  if { ![file exists $view] } {
    fail "missing timing view $view"
    finish
  }
  read_liberty $view
}

# Sign-off's SPEF names its hierarchy with |, and the database's flat names keep their /
sta::set_path_divider |
read_spef $spef
sta::set_path_divider /

# Drivers without parasitics, of which only unloaded outputs are expected. A
# partly annotated driver lists its unannotated loads below it, indented.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if { ![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
     || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial] } {
  fail "no parasitic annotation report"
  finish
}
set loaded $partial
set section ""
foreach line [split $text \n] {
  if { [regexp {^Found \d+ (partially )?unannotated drivers} $line -> partly] } {
    set section [expr {$partly eq "" ? "whole" : "part"}]
    continue
  }
  set name [string trim $line]
  if { $name eq "" || $section ne "whole" || [string match "  *" $line] } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { $pin ne "" } {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set pin [get_ports -quiet $name]
    set net [get_nets -quiet $name]
  }
  if { $pin eq "" } {
    fail "unparsed line in the annotation report: $line"
    continue
  }
  if { $net eq "" || $net eq "NULL" } {
    continue
  }
  foreach other [get_pins -quiet -of_objects $net] {
    if { $other ne $pin && [get_property $other direction] eq "input" } {
      incr loaded
      if { $loaded - $partial <= 10 } {
        puts "unannotated loaded driver [get_full_name $pin]"
      }
      break
    }
  }
}
puts "hold_closure parasitics: $unannotated unannotated and $partial partly annotated drivers, $loaded loaded nets without\
 full parasitics"
if { $loaded > 0 } {
  fail "$loaded loaded nets have no or partial parasitics in $spef"
}

# Constraints with the built tree
set ::clock_tree_built 1
if { [catch { read_sdc $sdc } message] } {
  fail "$sdc did not read: $message"
  finish
}
set_propagated_clock [all_clocks]
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if { [llength [get_property $pin clocks]] == 0 } {
    lappend unclocked [get_full_name $pin]
  }
}
if { [llength $unclocked] > 0 } {
  fail "[llength $unclocked] register clock pins have no clock in $sdc, first [lindex $unclocked 0]"
}
puts "hold_closure $level, mode $mode, fast corner: $database, $spef, $sdc"
puts "timing views: [join $views_read {, }]"

# Objects of each class
proc glob_pattern { text } {
  return [string map {. / [ \\[ ] \\]} $text]
}

set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] [get_property $cell ref_name]
}
set scan_flops 0
set lockup_latches 0
set synchronizer_stages [dict create]
set reset_registers [dict create]
dict for {name master} $registers {
  if { [string match sg13g2_sdf* $master] } {
    incr scan_flops
  }
  if { $master eq "sg13g2_dllrq_1" } {
    incr lockup_latches
  }
  if { [string match *reset_sync* $name] } {
    dict set reset_registers $name 1
  } elseif { [string match */sync_stage1_q* $name] } {
    dict set synchronizer_stages $name 1
  }
}

# Registers of the configuration's crossings; a pattern without a dot names ports
set crossing_registers [dict create]
set crossing_patterns {}
set in_crossing 0
set stream [open $config]
while { [gets $stream line] >= 0 } {
  if { [regexp {^\s*\[} $line] } {
    set in_crossing [regexp {^\s*\[\[crossing\]\]} $line]
    continue
  }
  if { $in_crossing && [regexp {^\s*(from|to)\s*=} $line] && ![regexp {^\s*(from|to)\s*=\s*\[(.*)\]} $line -> key list] } {
    fail "unparsed crossing line in $config: $line"
    continue
  }
  if { $in_crossing && [regexp {^\s*(from|to)\s*=\s*\[(.*)\]} $line -> key list] } {
    foreach {- pattern} [regexp -all -inline {"([^"]+)"} $list] {
      if { [string first . $pattern] >= 0 } {
        lappend crossing_patterns $pattern
      }
    }
  }
}
close $stream
foreach pattern $crossing_patterns {
  set matched 0
  set glob [glob_pattern $pattern]
  dict for {name master} $registers {
    if { [string match $glob $name] } {
      dict set crossing_registers $name 1
      incr matched
    }
  }
  # A partition pin of the top is no register of its own
  if { $matched == 0 && ![regexp {^u_corr\*?\.} $pattern] } {
    fail "crossing pattern $pattern in $config matches no register"
  }
}

set srams [dict create]
set partitions [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match RM_IHPSG13_* $master] } {
    dict set srams [$inst getName] $master
  } elseif { $master eq "prp_corr" } {
    dict set partitions [$inst getName] 1
  }
}
set data_inputs [get_ports -quiet -filter "direction == input" {bc_* pass_* hyp_* prof_*}]
set host_ports [get_ports -quiet {host_* fe_*}]

set objects [dict create \
  scan $scan_flops \
  reset [dict size $reset_registers] \
  crossing [expr {[dict size $synchronizer_stages] + [dict size $crossing_registers]}] \
  sram [dict size $srams] \
  partition [expr {$level eq "prp" ? [dict size $partitions] : [llength $data_inputs]}] \
  host_fe [llength $host_ports] \
  rest 1]
foreach class [dict get $present $level] {
  if { [dict get $objects $class] == 0 } {
    fail "class $class matches nothing in $level, which has such logic"
  }
}
puts "objects: $scan_flops scan flops, $lockup_latches lockup latches, [dict size $reset_registers] reset synchronizer\
 registers, [dict size $synchronizer_stages] synchronizer first stages, [dict size $crossing_registers] crossing registers,\
 [dict size $srams] SRAMs, [dict size $partitions] partitions, [llength $data_inputs] partition data inputs,\
 [llength $host_ports] host and front-end ports"

# Class of one endpoint, from its pin and, where timed, the start of its worst path
proc owner { pin_name } {
  set slash [string last / $pin_name]
  if { $slash < 0 } {
    return [list "" $pin_name]
  }
  return [list [string range $pin_name 0 [expr {$slash - 1}]] [string range $pin_name [expr {$slash + 1}] end]]
}

proc classify { end_name start_name } {
  lassign [owner $end_name] end_inst end_pin
  lassign [owner $start_name] start_inst start_pin
  set end_master [expr {[dict exists $::registers $end_inst] ? [dict get $::registers $end_inst] : ""}]

  if { $end_pin eq "SCD" || $end_master eq "sg13g2_dllrq_1"
       || ($end_inst eq "" && [string match scan_out* $end_pin])
       || ($start_inst eq "" && [string match scan_in* $start_pin])
       || ([dict exists $::partitions $end_inst] && [string match scan_in* $end_pin])
       || ([dict exists $::partitions $start_inst] && [string match scan_out* $start_pin]) } {
    return scan
  }
  if { [dict exists $::reset_registers $end_inst] || [dict exists $::reset_registers $start_inst]
       || ($start_inst eq "" && [string match rst_* $start_pin]) } {
    return reset
  }
  if { [dict exists $::synchronizer_stages $end_inst] || [dict exists $::crossing_registers $end_inst]
       || [dict exists $::crossing_registers $start_inst] } {
    return crossing
  }
  if { [dict exists $::srams $end_inst] } {
    return sram
  }
  if { $::level eq "prp" } {
    if { [dict exists $::partitions $end_inst] || [dict exists $::partitions $start_inst] } {
      return partition
    }
    if { ($start_inst eq "" && [regexp {^(host|fe)_} $start_pin]) || ($end_inst eq "" && [regexp {^(host|fe)_} $end_pin]) } {
      return host_fe
    }
  } elseif { ($start_inst eq "" && [regexp {^(bc|pass|hyp|prof)_} $start_pin]) || $end_inst eq "" } {
    return partition
  }
  return rest
}

# Worst hold path of every endpoint, removal checks included
set endpoint_class [dict create]
set endpoint_slack [dict create]
foreach class $classes {
  dict set count $class 0
  dict set worst $class ""
}
set two_port_count 0
set two_port_worst ""
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1] {
  set end_name [get_full_name [get_property $path_end endpoint]]
  set start_name [get_full_name [get_property $path_end startpoint]]
  set slack [expr {[$path_end slack] * 1e9}]
  set class [classify $end_name $start_name]
  dict set endpoint_class $end_name $class
  dict set endpoint_slack $end_name $slack
  dict incr count $class
  set previous [dict get $worst $class]
  if { $previous eq "" || $slack < [lindex $previous 0] } {
    dict set worst $class [list $slack $end_name $start_name [expr {[$path_end data_arrival_time] * 1e9}]]
  }
  lassign [owner $end_name] end_inst end_pin
  if { $class eq "sram" && [string match RM_IHPSG13_2P_* [dict get $::srams $end_inst]] && [string match A_* $end_pin] } {
    incr two_port_count
    if { $two_port_worst eq "" || $slack < [lindex $two_port_worst 0] } {
      set two_port_worst [list $slack $end_name]
    }
  }
}
# Every SRAM is disabled in scan mode, so its inputs have no hold check there
set timed [dict get $present $level]
if { $mode eq "shift" } {
  set timed [lsearch -all -inline -not -exact $timed sram]
}
foreach class $timed {
  if { [dict get $count $class] == 0 } {
    fail "class $class has no timed hold endpoint in mode $mode"
  }
}

# The database escapes brackets in names, and the timer does not
proc plain { name } {
  return [regsub -all {\\([][])} $name {\1}]
}

# Hold cells and other delay cells, each charged to the worst timed endpoint
# that it feeds through at most twelve cells
proc endpoints_fed { inst } {
  set found {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
  set seen [dict create]
  for { set depth 0 } { $depth < 12 && [llength $nets] > 0 } { incr depth } {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if { [$bterm getIoType] eq "OUTPUT" } {
          lappend found [plain [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set load [$iterm getInst]
        set master [$load getMaster]
        if { [$master isBlock] || [$master isSequential] } {
          lappend found [plain [$load getName]]/[[$iterm getMTerm] getName]
          continue
        }
        if { [dict exists $seen [$load getName]] } {
          continue
        }
        dict set seen [$load getName] 1
        foreach output [$load getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

proc area_um2 { inst } {
  set master [$inst getMaster]
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

foreach class $classes {
  dict set hold_cells $class 0
  dict set hold_area $class 0.0
  dict set delay_cells $class 0
  dict set delay_area $class 0.0
}
set untimed_charges 0
set unreached 0
set clock_delay_cells 0
set clock_delay_area 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set hold [regexp {(^|/)hold\d+$} [$inst getName]]
  if { !$hold && ![string match sg13g2_dly* $master] } {
    continue
  }
  set area [area_um2 $inst]
  set output [$inst findITerm X]
  if { !$hold && $output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK" } {
    incr clock_delay_cells
    set clock_delay_area [expr {$clock_delay_area + $area}]
    continue
  }
  set class ""
  set least ""
  foreach end_name [endpoints_fed $inst] {
    if { [dict exists $endpoint_class $end_name] } {
      set slack [dict get $endpoint_slack $end_name]
      if { $least eq "" || $slack < $least } {
        set least $slack
        set class [dict get $endpoint_class $end_name]
      }
    } elseif { $class eq "" } {
      set fallback [classify $end_name ""]
    }
  }
  if { $class eq "" } {
    if { ![info exists fallback] } {
      incr unreached
      continue
    }
    set class $fallback
    incr untimed_charges
    if { $untimed_charges <= 5 } {
      puts "charged without a timed endpoint: [plain [$inst getName]] to $class"
    }
  }
  unset -nocomplain fallback
  if { $hold } {
    dict incr hold_cells $class
    dict set hold_area $class [expr {[dict get $hold_area $class] + $area}]
  } else {
    dict incr delay_cells $class
    dict set delay_area $class [expr {[dict get $delay_area $class] + $area}]
  }
}
if { $unreached > 0 } {
  fail "$unreached hold or delay cells reach no endpoint"
}

# Clock arrivals of one path, read from its expanded report. Launch is the
# first clock pin of the start instance (for a port, the clock edge of its
# input delay); capture is the last clock arrival before the margins.
proc clock_split { end_name start_name } {
  set end [get_pins -quiet $end_name]
  if { $end eq "" } {
    set end [get_ports $end_name]
  }
  sta::redirect_string_begin
  report_checks -path_delay min -to $end -format full_clock_expanded -digits 4
  set text [sta::redirect_string_end]
  lassign [owner $start_name] start_inst
  set launch ""
  set capture ""
  set hold_cells 0
  set section launch
  foreach line [split $text \n] {
    if { [string match "*data arrival time*" $line] } {
      set section capture
      continue
    }
    if { [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(clock uncertainty|clock reconvergence pessimism|library hold time|library removal time|output external delay)} $line] } {
      break
    }
    if { [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[v^]\s+)?input external delay} $line -> delay time] && $launch eq "" } {
      set launch [expr {$time - $delay}]
      continue
    }
    if { ![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)} $line -> delay time pin] } {
      continue
    }
    if { $section eq "launch" } {
      if { $launch eq "" && $start_inst ne "" && [string first $start_inst/ $pin] == 0 } {
        set launch $time
      }
      if { [regexp {(^|/)hold\d+/X$} $pin] } {
        incr hold_cells
      }
    } else {
      set capture $time
    }
  }
  return [list $launch $capture $hold_cells $text]
}

set units [format "%-10s %9s %9s %6s %9s %6s %9s %9s %9s %9s %9s %6s  %s" class endpoints worst_ns hold \
  hold_um2 delay delay_um2 launch_ns capture_ns skew_ns data_ns on_path worst_endpoint]
puts ""
puts $units
set reports {}
foreach class $classes {
  set entry [dict get $worst $class]
  if { $entry eq "" } {
    puts [format "%-10s %9d %9s %6d %9.1f %6d %9.1f %9s %9s %9s %9s %6s  %s" $class 0 - [dict get $hold_cells $class] \
      [dict get $hold_area $class] [dict get $delay_cells $class] [dict get $delay_area $class] - - - - - -]
    continue
  }
  lassign $entry slack end_name start_name arrival
  lassign [clock_split $end_name $start_name] launch capture on_path text
  if { $launch eq "" || $capture eq "" } {
    fail "class $class: no launch or capture clock arrival in the report of $end_name"
    puts $text
    set launch 0.0
    set capture 0.0
  }
  puts [format "%-10s %9d %9.3f %6d %9.1f %6d %9.1f %9.3f %9.3f %9.3f %9.3f %6d  %s" $class [dict get $count $class] $slack \
    [dict get $hold_cells $class] [dict get $hold_area $class] [dict get $delay_cells $class] [dict get $delay_area $class] \
    $launch $capture [expr {$capture - $launch}] [expr {$arrival - $launch}] $on_path $end_name]
  lappend reports $class $text
}
if { $two_port_worst ne "" } {
  puts [format "two-port SRAM write side: %d endpoints, worst %.3f ns at %s" $two_port_count {*}$two_port_worst]
}
set total_hold 0
set total_area 0.0
foreach class $classes {
  incr total_hold [dict get $hold_cells $class]
  set total_area [expr {$total_area + [dict get $hold_area $class]}]
}
puts [format "hold cells: %d, %.1f um2; %d charged through an endpoint without a hold check in this mode" \
  $total_hold $total_area $untimed_charges]
puts [format "delay cells in the clock network: %d, %.1f um2" $clock_delay_cells $clock_delay_area]

# Worst path of each class
foreach {class text} $reports {
  puts ""
  puts "worst hold path, class $class ([dict get $class_title $class])"
  puts $text
}

finish
