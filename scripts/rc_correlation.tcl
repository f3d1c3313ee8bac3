# Estimated against extracted parasitics on the worst setup paths, one database a session
#
# One session reads a level's database at the slow corner in the functional
# mode and times it either on the global-route estimate (RC_ESTIMATE = 1: the
# database's nets are routed globally again with the flow's resources and
# estimated with the wire values of RC_WIRE_TCL) or on a SPEF (RC_SPEF, the
# routed database's extraction). The first session (RC_FOLLOW unset) writes
# the RC_PATHS worst setup paths; a session with RC_FOLLOW times the same
# pins again, so that every stage can be set beside its twin.
#
# Written: RC_OUT.json (the paths, as report_checks -format json writes
# them), RC_OUT.nets.tsv (each path net's pins, bounding box, pin
# capacitance, estimated and routed length by layer) and RC_OUT.spef (the
# parasitics that the session timed). scripts/rc_correlation.py reads two
# sessions' files and writes the tables.

proc fail { message } {
  puts "FAIL rc_correlation: $message"
  exit 1
}

foreach name {RC_DB RC_LIBS RC_SDC RC_OUT RC_PATHS} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
set estimate [expr {[info exists ::env(RC_ESTIMATE)] && $::env(RC_ESTIMATE) == 1}]
if { !$estimate && (![info exists ::env(RC_SPEF)] || ![file readable $::env(RC_SPEF)]) } {
  fail "neither RC_ESTIMATE = 1 nor a readable RC_SPEF"
}

if { [catch {
  foreach lib $::env(RC_LIBS) {
    if { ![file readable $lib] } {
      error "missing $lib"
    }
    read_liberty $lib
  }
  read_db $::env(RC_DB)
  set block [ord::get_db_block]
  set ::clock_tree_built 1
  source $::env(RC_SDC)
  set_propagated_clock [all_clocks]

  if { $estimate } {
    # The session times the slow corner alone
    set ::wire_rc_corner slow
    source $::env(RC_WIRE_TCL)
    source $::env(RC_FASTROUTE_TCL)
    pin_access
    global_route -congestion_iterations 30 -congestion_report_iter_step 5
    estimate_parasitics -global_routing -spef_file $::env(RC_OUT).spef
  } else {
    read_spef $::env(RC_SPEF)
    file copy -force $::env(RC_SPEF) $::env(RC_OUT).spef
  }
} message] } {
  fail $message
}

# A pin, or a port where a path starts or ends at the level's edge
proc terminal { name } {
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    set pin [get_ports -quiet $name]
  }
  if { $pin eq "" } {
    fail "no pin or port $name"
  }
  return $pin
}

# Paths
# Recovery and removal checks (the asynchronous group) are left out: the
# study is about the data paths that setup repair works on.
set channel [open $::env(RC_OUT).json w]
if { ![info exists ::env(RC_FOLLOW)] || $::env(RC_FOLLOW) eq "" } {
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count [expr {4 * $::env(RC_PATHS)}] \
                      -endpoint_path_count 1 -sort_by_slack] {
    set end [get_full_name [get_property $path_end endpoint]]
    if { ![string match *RESET_B $end] && ![string match *SET_B $end] && $end ni $ends } {
      lappend ends $end
    }
    if { [llength $ends] >= $::env(RC_PATHS) } {
      break
    }
  }
  if { [llength $ends] == 0 } {
    fail "no setup path found"
  }
  foreach end $ends {
    sta::redirect_string_begin
    report_checks -path_delay max -to [terminal $end] -format json -digits 6
    puts $channel [sta::redirect_string_end]
    puts $channel "//"
  }
} else {
  # The twin session: each line holds a path's data pins, its endpoint last
  set source [open $::env(RC_FOLLOW)]
  set count 0
  while { [gets $source line] >= 0 } {
    set pins [split $line " "]
    set arguments {}
    foreach pin [lrange $pins 0 end-1] {
      lappend arguments -through [terminal $pin]
    }
    lappend arguments -to [terminal [lindex $pins end]]
    sta::redirect_string_begin
    report_checks -path_delay max {*}$arguments -format json -digits 6
    puts $channel [sta::redirect_string_end]
    puts $channel "//"
    incr count
  }
  close $source
  if { $count == 0 } {
    fail "no path to follow in $::env(RC_FOLLOW)"
  }
}
close $channel

# Nets of the paths, with their geometry
set names [dict create]
set source [open $::env(RC_OUT).json]
foreach {-> name} [regexp -all -inline {"net": "([^"]+)"} [read $source]] {
  dict set names [string map {\\\\ \\} $name] 1
}
close $source

proc box_text { box } {
  return [format "%.2f %.2f %.2f %.2f" [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

set nets {}
set channel [open $::env(RC_OUT).nets.tsv w]
puts $channel "# net\tpins\txmin\tymin\txmax\tymax\tpin_cap_ff\tsram_pin\tpartition_pin"
foreach name [dict keys $names] {
  set sta_net [get_nets -quiet $name]
  if { $sta_net eq "" } {
    fail "net $name of a path is not in the database"
  }
  set net [sta::sta_to_db_net $sta_net]
  lappend nets $sta_net
  set xs {}
  set ys {}
  set sram 0
  set partition 0
  set pin_cap 0.0
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
    set master [[$iterm getInst] getMaster]
    if { [string match RM_IHPSG13_* [$master getName]] } {
      set sram 1
    } elseif { [$master isBlock] } {
      set partition 1
    }
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if { $pin ne "" && [get_property $pin direction] eq "input" } {
      set port [$pin liberty_port]
      if { $port ne "NULL" && $port ne "" } {
        # Liberty's units, pF
        set pin_cap [expr {$pin_cap + 1000.0 * [get_property $port capacitance]}]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  puts $channel [format "%s\t%d\t%.2f\t%.2f\t%.2f\t%.2f\t%.3f\t%d\t%d" $name \
    [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] \
    [ord::dbu_to_microns [lindex $xs 0]] [ord::dbu_to_microns [lindex $ys 0]] \
    [ord::dbu_to_microns [lindex $xs end]] [ord::dbu_to_microns [lindex $ys end]] $pin_cap $sram $partition]
}
close $channel

# Length by layer: of the global routes in the estimating session, of the
# wires in the routed one
set flag [expr {$estimate ? "-global_route" : "-detailed_route"}]
report_wire_length -net $nets $flag -verbose -file $::env(RC_OUT).length.txt

# Macros and fences, to class the nets that cross them
set channel [open $::env(RC_OUT).floorplan.tsv w]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    puts $channel "macro\t[$inst getName]\t[[$inst getMaster] getName]\t[box_text [$inst getBBox]]"
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $channel "fence\t[$region getName]\t-\t[box_text $box]"
  }
}
close $channel
puts "rc_correlation: [dict size $names] nets of the paths written to [file tail $::env(RC_OUT)].nets.tsv"
