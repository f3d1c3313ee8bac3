# Flat timing of prp with four copies of the partition's netlist, one mode and corner a session
set cell_lib [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Netlist of one level, written from its database
# The flow's 6_final.v leaves out the antenna diodes, which the extracted SPEF
# lists as loads, so the netlist is written here with only the cells that have
# no signal pin removed. Before routing the placement parasitics are estimated
# too, with the typical views, and that one SPEF serves both corners.
if { [info commands read_db] ne "" } {
  if { [catch {
    read_db $::env(FLAT_DB)
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        set signals 0
        foreach term [$master getMTerms] {
          if { [$term getSigType] ni {POWER GROUND} } {
            incr signals
          }
        }
        if { $signals == 0 } {
          lappend physical [$master getName]
        }
      }
    }
    if { [info exists ::env(FLAT_SPEF)] && $::env(FLAT_SPEF) ne "" } {
      read_liberty $cell_lib/sg13g2_stdcell_typ_1p20V_25C.lib
      foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if { [string match RM_IHPSG13_* $master] && [get_lib_cells -quiet */$master] eq "" } {
          read_liberty $sram_lib/${master}_typ_1p20V_25C.lib
        }
      }
      set ::wire_rc_corner typ
      source [file dirname [info script]]/../flow/wire_rc.tcl
      estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
    }
    write_verilog -remove_cells $physical $::env(FLAT_NETLIST)
  } message] } {
    puts "FAIL netlist of $::env(FLAT_DB): $message"
    exit 1
  }
  exit
}

set start [clock milliseconds]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set session "$mode $corner"

proc fail { message } {
  puts "FAIL $message"
  puts "flat_timing $::session: FAIL"
  exit 1
}

# The kit has its SRAMs' fast view at -55 C only
set views {
  slow_1p08V_125C {cells slow_1p08V_125C memories slow_1p08V_125C}
  fast_1p32V_m40C {cells fast_1p32V_m40C memories fast_1p32V_m55C}
}
if { ![dict exists $views $corner] } {
  fail "unknown corner $corner"
}
set leave_out [expr {[info exists ::env(FLAT_LEAVE_OUT)] ? $::env(FLAT_LEAVE_OUT) : ""}]

set inputs [list $::env(FLAT_SDC) $::env(FLAT_TOP) $::env(FLAT_TOP_SPEF) $::env(FLAT_PARTITION) $::env(FLAT_PARTITION_SPEF)]
foreach file $inputs {
  if { ![file readable $file] } {
    fail "missing $file"
  }
}

# Libraries of this corner, with the SRAMs that the netlists name
set srams {}
foreach netlist [list $::env(FLAT_TOP) $::env(FLAT_PARTITION)] {
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  foreach master [regexp -all -inline {RM_IHPSG13_\w+} $text] {
    if { [lsearch -exact $srams $master] < 0 } {
      lappend srams $master
    }
  }
}
set libraries [list $cell_lib/sg13g2_stdcell_[dict get $views $corner cells].lib]
foreach sram $srams {
  lappend libraries $sram_lib/${sram}_[dict get $views $corner memories].lib
}
foreach library $libraries {
  if { ![file readable $library] } {
    fail "missing $library"
  }
  if { [catch { read_liberty $library } message] } {
    fail "$library: $message"
  }
}

# Both levels linked into one flat design
if { [catch {
  read_verilog $::env(FLAT_PARTITION)
  read_verilog $::env(FLAT_TOP)
  link_design prp
} message] } {
  fail "link: $message"
}
set partitions [get_cells -quiet -filter "ref_name == prp_corr" *]
if { [llength $partitions] != 4 } {
  fail "[llength $partitions] partitions linked, not 4"
}

# Parasitics, each file once
# Any warning from the reader (a net or pin that the netlist does not have)
# fails the session, because its parasitics would be dropped without a word.
set spefs [list {} $::env(FLAT_TOP_SPEF)]
foreach partition $partitions {
  set name [get_full_name $partition]
  if { $name eq $leave_out } {
    puts "flat_timing $session: SPEF of $name left out on request"
    continue
  }
  lappend spefs $name $::env(FLAT_PARTITION_SPEF)
}
if { $leave_out ne "" && [llength $spefs] != 8 } {
  fail "no partition $leave_out to leave out"
}
foreach {path spef} $spefs {
  set arguments [expr {$path eq "" ? [list $spef] : [list -path $path $spef]}]
  sta::redirect_string_begin
  set status [catch { read_spef {*}$arguments } message]
  set text [sta::redirect_string_end]
  if { $status || !$message } {
    fail "read_spef $arguments: $message"
  }
  set warnings [regexp -all -line {^(Warning|Error)} $text]
  if { $warnings > 0 } {
    puts [join [lrange [split [string trim $text] "\n"] 0 9] "\n"]
    fail "read_spef $arguments: $warnings warnings"
  }
}
puts "flat_timing $session: [llength $partitions] partitions, [llength [get_cells -hierarchical *]] instances,\
 parasitics $::env(FLAT_PARASITICS)"

# Drivers without parasitics
# A driver whose net reaches no load (an unused Q_N, a tree's dummy load) is
# counted and passed. Every other one fails the session.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set expected {}
set listed {}
set kind ""
set driver ""
foreach line [split $text "\n"] {
  if { [string trim $line] eq "" } {
    continue
  }
  if { [regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind] } {
    dict set expected $kind $count
    dict set listed $kind {}
    set driver ""
  } elseif { $kind ne "" && [regexp {^ (\S+)$} $line -> driver] } {
    dict lappend listed $kind $driver
  } elseif { $kind eq "partially unannotated" && $driver ne "" && [regexp {^  (\S+)$} $line -> load] } {
    if { [sta::find_pin $load] eq "NULL" } {
      fail "annotation report names $load, which the netlist does not have"
    }
  } else {
    fail "unparsed annotation report line: $line"
  }
}
if { [lsort [dict keys $expected]] ne [list "partially unannotated" unannotated] } {
  fail "annotation report without its two counts"
}
set unloaded 0
set loaded {}
foreach kind {unannotated {partially unannotated}} {
  if { [llength [dict get $listed $kind]] != [dict get $expected $kind] } {
    fail "annotation report lists [llength [dict get $listed $kind]] $kind drivers, not [dict get $expected $kind]"
  }
  foreach name [dict get $listed $kind] {
    set pin [sta::find_pin $name]
    if { $pin eq "NULL" } {
      fail "annotation report names $name, which the netlist does not have"
    }
    set load 0
    set connected [$pin connected_pin_iterator]
    while { [$connected has_next] } {
      set other [$connected next]
      if { $other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port]) } {
        set load 1
      }
    }
    $connected finish
    if { $load } {
      lappend loaded "$kind [get_full_name $pin]"
    } else {
      incr unloaded
    }
  }
}
puts "flat_timing $session: [dict get $expected unannotated] unannotated and\
 [dict get $expected {partially unannotated}] partially annotated drivers,\
 $unloaded without a load, [llength $loaded] with a load"
if { [llength $loaded] > 0 } {
  foreach driver [lrange $loaded 0 19] {
    puts "  $driver"
  }
  fail "[llength $loaded] drivers with a load are not fully annotated"
}

# Constraints of the mode
# Clocks are propagated where the netlists carry a built tree. Recovery,
# removal and clock-gating checks are timed as sign-off times them.
set ::clock_tree_built [expr {[llength [get_cells -quiet -hierarchical clkbuf_*]] > 0}]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
sta::redirect_string_begin
set status [catch { read_sdc $::env(FLAT_SDC) } message]
set text [sta::redirect_string_end]
puts -nonewline $text
if { $status } {
  fail "$::env(FLAT_SDC): $message"
}

# The partition's reset pin is an end point only where the partition is a
# macro, so flat those bounds match nothing. Any other warning fails.
foreach line [split $text "\n"] {
  if { [regexp {^(Warning|Error)} $line] && ![regexp {^Warning 1551: .*'u_corr\d+/rst_core_n' is not a valid endpoint\.$} $line] } {
    fail "$::env(FLAT_SDC): $line"
  }
}
set_operating_conditions -analysis_type on_chip_variation
puts "flat_timing $session: [expr {$::clock_tree_built ? "propagated clocks" : "ideal clocks (no tree yet)"}]"

# Worst path, total negative slack and failing end points of one check
# The timer frees the path ends of one search at the next, so the worst one
# is read out before the failing ones are counted.
proc worst { delay args } {
  set ends [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if { [llength $ends] == 0 } {
    return {}
  }
  set end [lindex $ends 0]
  set slack [$end slack]
  set from [get_full_name [get_property $end startpoint]]
  set to [get_full_name [get_property $end endpoint]]
  set total 0.0
  set count 0
  foreach path [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 {*}$args] {
    if { [$path slack] < 0 } {
      set total [expr {$total + [$path slack]}]
      incr count
    }
  }
  return [list $slack $total $count $from $to]
}

# Setup and hold of the whole design, then of the paths that cross a
# partition's pins, which the partition's port budgets rest on
set inward {}
set outward {}
foreach pin [get_pins -of_objects $partitions] {
  if { [get_property $pin name] eq "clk_core" } {
    continue
  }
  if { [sta::pin_direction $pin] eq "input" } {
    lappend inward $pin
  } else {
    lappend outward $pin
  }
}
set checks [list \
  setup max {} \
  hold min {} \
  setup_into_partition max [list -through $inward] \
  hold_into_partition min [list -through $inward] \
  setup_from_partition max [list -through $outward] \
  hold_from_partition min [list -through $outward]]

puts [format "%-6s %-16s %-21s %9s %10s %8s  %s" mode corner check worst_ns tns_ns failing "startpoint -> endpoint"]
set failed 0
foreach {check delay arguments} $checks {
  set result [worst $delay {*}$arguments]
  if { $result eq "" } {
    puts [format "%-6s %-16s %-21s %9s" $mode $corner $check none]
    puts "FAIL $session: no $check path"
    incr failed
    continue
  }
  lassign $result slack total count from to
  puts [format "%-6s %-16s %-21s %9.4f %10.4f %8d  %s -> %s" $mode $corner $check \
    [expr {$slack * 1e9}] [expr {$total * 1e9}] $count $from $to]
  if { $count > 0 } {
    incr failed
  }
}

# Worst paths in full
foreach {check delay arguments} $checks {
  if { $check in {setup hold hold_into_partition hold_from_partition} } {
    puts "\n$check"
    report_checks -path_delay $delay {*}$arguments -format full_clock_expanded -fields {slew cap fanout} -digits 4
  }
}

puts "flat_timing $session: [format %.0f [expr {([clock milliseconds] - $start) / 1000.0}]] s"
if { $failed > 0 } {
  fail "$failed of [expr {[llength $checks] / 3}] checks without slack or path"
}
puts "flat_timing $session: passed"
