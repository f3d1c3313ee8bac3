# Gate on the globally placed partition, run in CI
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
set failures {}

# SDC objects that match nothing, as the source file reads
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set text [utl::teeStringEnd]
foreach line [split $text "\n"] {
  if { [regexp {not found|no valid objects} $line] } {
    lappend failures "SDC: $line"
  }
}

# Unconstrained endpoints
utl::teeStringBegin
check_setup -unconstrained_endpoints
set text [utl::teeStringEnd]
if { [regexp {There (?:is|are) (\d+) unconstrained endpoint} $text -> count] } {
  lappend failures "$count unconstrained endpoints"
}

# Macros placed and fixed inside the core, clear of each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { ![$inst isFixed] } {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro $name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# Supply pins on supply nets, and each supply net's grid joined up
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL" } {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if { [catch {check_power_grid -net $net -floorplanning} message] } {
    lappend failures "grid of $net: $message"
  }
}

foreach failure $failures {
  puts "CI-CHECK FAIL $failure"
}
puts "CI-CHECK [llength $failures] failures"
if { [llength $failures] > 0 } {
  exit 1
}
