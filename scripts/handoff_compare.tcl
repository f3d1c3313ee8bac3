# The top's timing model against the routed top, at one corner and mode
set side $::env(COMPARE_SIDE)
set corner $::env(COMPARE_CORNER)
set folder $::env(COMPARE_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# Standard cells from the platform's Liberty, the copy that sign-off reads
set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set netlist $folder/prp.v
set corner_names {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_names $corner] cell_corner sram_corner

# Port groups
set groups {
  fe_* input
  host_in_* input
  host_in_* output
  host_out_* input
  host_out_* output
  scan_* input
  scan_* output
}

# Every output drives 20 fF in the top's boundary constraints, which the
# model constraints leave out
set output_load 0.020

proc fail { text } {
  puts "FAIL $text"
  exit 1
}

proc require { path } {
  if { ![file exists $path] } {
    fail "missing $path"
  }
}

# Worst path of one group and check, from the full report: slack, clock, and
# the external arrival (inputs) or required time (outputs) at the port
proc worst_path { ports direction delay } {
  if { $direction eq "input" } {
    set ends [find_timing_paths -from $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
  } else {
    set ends [find_timing_paths -to $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
  }
  if { [llength $ends] == 0 } {
    return {}
  }
  sta::set_report_path_digits 4
  sta::redirect_string_begin
  sta::report_path_end [lindex $ends 0]
  set text [sta::redirect_string_end]
  if { ![regexp {(?n)^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack] } {
    fail "no slack in the report of $direction paths of [get_full_name [lindex $ports 0]]"
  }
  set clocks [regexp -all -inline {(?n)^\s*-?[0-9.]+\s+-?[0-9.]+\s+clock (\S+) \((?:rise|fall) edge\)} $text]
  if { [llength $clocks] == 0 } {
    fail "no clock in the report of $direction paths of [get_full_name [lindex $ports 0]]"
  }
  # The input delay's clock launches, the output delay's clock captures
  set clock [lindex $clocks [expr {$direction eq "input" ? 1 : "end"}]]
  if { $direction eq "input" } {
    set pattern {(?n)^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[v^]?\s*input external delay}
  } else {
    set pattern {(?n)^\s*(-?[0-9.]+)\s+data required time}
  }
  if { ![regexp $pattern $text -> time] } {
    set time ""
  }
  set end [lindex $ends 0]
  set port [get_full_name [get_property $end [expr {$direction eq "input" ? "startpoint" : "endpoint"}]]]
  return [list $slack $clock $time $port]
}

if { $side eq "top" } {
  foreach file [list $netlist $folder/prp_$cell_corner.spef $folder/sdc/prp_$::env(COMPARE_MODE)_model.sdc] {
    require $file
  }

  # Routed top with the libraries of the corner
  define_corners $corner
  read_liberty -corner $corner $cells/sg13g2_stdcell_$cell_corner.lib
  set text [read [open $netlist]]
  foreach macro [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} $text]] {
    require $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
  }
  require $::env(COMPARE_VIEWS)/prp_corr_$corner.lib
  read_liberty -corner $corner $::env(COMPARE_VIEWS)/prp_corr_$corner.lib
  read_verilog $netlist
  link_design prp

  # OpenSTA times a load set after the SPEF wrongly, so it goes first
  set_load $output_load [all_outputs]
  read_spef $folder/prp_$cell_corner.spef

  set ::clock_tree_built 1
  read_sdc $folder/sdc/prp_$::env(COMPARE_MODE)_model.sdc
  set_clock_latency -source 0 [all_clocks]

  # write_timing_model leaves out derates and uncertainty, so the routed top
  # is timed without them too
  set_clock_uncertainty 0 [all_clocks]
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0

  # Clocks, then the worst path of each group and check
  set table [open $::env(COMPARE_TABLE) w]
  foreach clock [all_clocks] {
    puts $table [list clock [get_name $clock] [get_full_name [get_property $clock sources]] [get_property $clock period]]
  }
  foreach {pattern direction} $groups {
    set ports [get_ports -quiet -filter "direction == $direction" $pattern]
    foreach {check delay} {setup max hold min} {
      set path [expr {[llength $ports] ? [worst_path $ports $direction $delay] : {}}]
      puts $table [list group $pattern $direction $check {*}$path]
    }
  }
  close $table
  exit
}

# Model in a wrapper with the top's ports
set model $folder/prp_$::env(COMPARE_MODE)_$cell_corner.lib
if { [info exists ::env(COMPARE_MODEL)] && $::env(COMPARE_MODEL) ne "" } {
  set model $::env(COMPARE_MODEL)
}
foreach file [list $netlist $model $::env(COMPARE_TABLE)] {
  require $file
}

# Wrapper with the ports of prp, which come before its first wire or instance
set declarations {}
set connections {}
set file [open $netlist]
set inside 0
while { [gets $file line] >= 0 } {
  if { [regexp {^module prp\M} $line] } {
    set inside 1
  } elseif { $inside && [regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+)\s*;} $line -> direction range name] } {
    lappend declarations "  $direction $range $name;"
    lappend connections ".$name\($name\)"
  } elseif { $inside && [regexp {^\s*(wire|assign|sg13g2_|RM_IHPSG13_|prp_corr|endmodule)} $line] } {
    break
  }
}
close $file
if { [llength $declarations] == 0 } {
  fail "no port declarations of prp in $netlist"
}
set wrapper [file rootname $::env(COMPARE_REPORT)]_wrapper.v
set file [open $wrapper w]
puts $file "module prp_model_wrapper ([join [lmap connection $connections {regsub {^\.(\S+)\(.*} $connection {\1}}] {, }]);"
puts $file [join $declarations "\n"]
puts $file "  prp u_prp ([join $connections {, }]);"
puts $file "endmodule"
close $file

read_liberty $model
read_verilog $wrapper
link_design prp_model_wrapper

# Clocks as the top creates them. They must be propagated: OpenSTA takes the
# model's clock tree path off an ideal clock, which cancels the insertion
# delay that the arcs carry.
set rows {}
set table [open $::env(COMPARE_TABLE)]
while { [gets $table line] >= 0 } {
  switch [lindex $line 0] {
    clock {
      lassign $line - name port period
      create_clock -name $name -period $period [get_ports $port]
    }
    group {
      lappend rows [lrange $line 1 end]
    }
    default {
      fail "unparsed line in $::env(COMPARE_TABLE): $line"
    }
  }
}
close $table
set_propagated_clock [all_clocks]
if { [llength $rows] == 0 } {
  fail "no port groups in $::env(COMPARE_TABLE)"
}

set_load $output_load [all_outputs]

# Each group gets the routed worst path's external arrival (inputs) or
# required time (outputs) at its port, so that the two slacks differ only
# by the model
foreach row $rows {
  lassign $row pattern direction check slack clock time port
  if { $slack eq "" } {
    continue
  }
  if { $time eq "" } {
    fail "$pattern $direction $check: the routed path has no port time"
  }
  set ports [get_ports -filter "direction == $direction" $pattern]
  set period [get_property [get_clocks $clock] period]
  if { $direction eq "input" } {
    set_input_delay -add_delay -clock $clock [expr {$check eq "setup" ? "-max" : "-min"}] $time $ports
  } elseif { $check eq "setup" } {
    set_output_delay -add_delay -clock $clock -max [expr {$period - $time}] $ports
  } else {
    set_output_delay -add_delay -clock $clock -min [expr {-$time}] $ports
  }
}

# Slacks of both sides
set tolerance $::env(COMPARE_TOLERANCE)
set failures 0
set compared 0
set report [open $::env(COMPARE_REPORT) w]
puts $report "Timing model [file tail $model] against the routed top, worst slack in ns"
puts $report "without derates or uncertainty, tolerance $tolerance ns. The partitions are timed through their"
puts $report "Liberty views on both sides, so every figure is an estimate."
puts $report ""
puts $report [format "%-12s %-7s %-6s %-10s %10s %10s %9s  %-7s %s" group ports check clock routed model difference result \
  "worst port, routed and model"]
foreach row $rows {
  lassign $row pattern direction check slack clock time port
  set ports [get_ports -quiet -filter "direction == $direction" $pattern]
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set path [expr {[llength $ports] ? [worst_path $ports $direction $delay] : {}}]
  set model_slack [lindex $path 0]
  set model_port [lindex $path 3]
  if { $slack eq "" && $model_slack eq "" } {
    set result "no path"
    set difference ""
  } elseif { $slack eq "" || $model_slack eq "" } {
    set result FAIL
    set difference ""
    incr failures
  } else {
    set difference [format %.4f [expr {$model_slack - $slack}]]
    set result [expr {abs($difference) <= $tolerance ? "ok" : "FAIL"}]
    if { $result eq "FAIL" } {
      incr failures
    }
    incr compared
  }
  puts $report [format "%-12s %-7s %-6s %-10s %10s %10s %9s  %-7s %s" $pattern $direction $check $clock $slack \
    $model_slack $difference $result [string trim "$port $model_port"]]
}
if { $compared == 0 } {
  puts $report "FAIL no group has a path on both sides"
  incr failures
}
puts $report ""
puts $report [expr {$failures ? "handoff_compare: $failures failures" : "handoff_compare: passed, $compared checks compared"}]
close $report
puts [read [open $::env(COMPARE_REPORT)]]
exit [expr {$failures ? 1 : 0}]
