# Hold-buffer area of one level against its standard-cell area:
#   CHECK_DB=.../4_cts.odb CHECK_LOGS=.../logs/ihp-sg13g2/LEVEL/base openroad -exit scripts/check_hold_buffers.tcl
set database $::env(CHECK_DB)
set log_dir $::env(CHECK_LOGS)
set limit_pct 10.0
set failed 0

proc fail { text } {
  puts "FAIL $text"
  incr ::failed
}

if { ![file exists $database] } {
  fail "missing $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set level [$block getName]
set stage [file rootname [file tail $database]]
if { ![regexp {^(\d+)_} $stage -> stage_number] } {
  fail "$database is not named after a flow stage"
  exit 1
}

# Repair logs of this stage and the ones before it
set logs {}
foreach log [lsort [glob -nocomplain -directory $log_dir {[0-9]_*.log}]] {
  regexp {^(\d+)_} [file tail $log] -> number
  if { $number <= $stage_number } {
    lappend logs $log
  }
}
set hold_repairs 0
set logged 0
foreach log $logs {
  set stream [open $log]
  while { [gets $stream line] >= 0 } {
    if { [regexp {RSZ-0032\] Inserted (\d+) hold buffers} $line -> count] } {
      incr hold_repairs
      incr logged $count
    } elseif { [regexp {RSZ-0033\] No hold violations found} $line] } {
      incr hold_repairs
    }
  }
  close $stream
}

# Standard cells without fill, decap (both CORE_SPACER here) and taps
proc area_um2 { inst } {
  set master [$inst getMaster]
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set cell_count 0
set cell_area 0.0
set hold_count 0
set hold_area 0.0
set hold_masters [dict create]
set other_delay_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if { [$master isBlock] || $type in {CORE_SPACER CORE_WELLTAP} } {
    continue
  }
  incr cell_count
  set area [area_um2 $inst]
  set cell_area [expr {$cell_area + $area}]
  # Hold repair names every cell it inserts hold<N>, inside the module of its load
  if { [regexp {(^|/)hold\d+$} [$inst getName]] } {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_masters [$master getName]
  } elseif { [string match sg13g2_dly* [$master getName]] } {
    incr other_delay_cells
  }
}

puts "check_hold_buffers $level at $stage: $database"
puts "repair logs read: [llength $logs] ([join [lmap log $logs {file tail $log}] {, }])"
puts [format "%-28s %8s %12s" "" cells area_um2]
puts [format "%-28s %8d %12.1f" "standard cells" $cell_count $cell_area]
puts [format "%-28s %8d %12.1f" "hold buffers (hold<N>)" $hold_count $hold_area]
puts "hold buffer masters: $hold_masters"
puts "delay cells not named hold<N>: $other_delay_cells"
puts "hold repair runs in the logs: $hold_repairs, buffers they report: $logged"

# The count in RSZ-0032 can differ from what the database holds, because the
# repair's buffer counter restarts between its passes. The names therefore
# decide the area, and the logs only have to show that hold repair ran.
if { $hold_repairs == 0 } {
  fail "no hold repair in the logs up to $stage, so there is nothing to judge yet"
}
if { $logged > 0 && $hold_count == 0 } {
  fail "the logs report $logged hold buffers, and the database has none named hold<N>"
}
if { $cell_count == 0 } {
  fail "no standard cells"
} elseif { $hold_repairs > 0 } {
  set share [expr {100.0 * $hold_area / $cell_area}]
  set ok [expr {$share < $limit_pct}]
  puts [format "hold buffer area %.2f%% of standard-cell area, limit under %.0f%%: %s" $share $limit_pct [expr {$ok ? "PASS" : "FAIL"}]]
  if { !$ok } {
    incr failed
  }
}

if { $failed > 0 } {
  puts "check_hold_buffers: $failed failed"
  exit 1
}
puts "check_hold_buffers: passed"
