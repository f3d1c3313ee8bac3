# Liberty timing model of one level, one corner and one mode a session

# With several corners loaded, write_timing_model writes the slow corner's
# clock to output into the fast model too, which hides hold at the next level
# up. Each session therefore loads one corner.
foreach name {HANDOFF_DB HANDOFF_SPEF HANDOFF_SDC} {
  if { ![file exists $::env($name)] } {
    puts "FAIL missing $::env($name)"
    exit 1
  }
}
set corner $::env(HANDOFF_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# Standard cells from the platform's Liberty, the copy that sign-off reads
set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib

# Library of the corner
# The SRAM views of the fast corner are characterized at -55 C, the cells at -40 C.
set corner_names {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if { ![dict exists $corner_names $corner] } {
  puts "FAIL unknown corner $corner"
  exit 1
}
lassign [dict get $corner_names $corner] cell_corner sram_corner

read_db $::env(HANDOFF_DB)
define_corners $corner
read_liberty -corner $corner $cells/sg13g2_stdcell_$cell_corner.lib

# Macros: SRAMs from the kit, partitions from their own views
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [lsearch -exact $macros [$master getName]] < 0 } {
    lappend macros [$master getName]
  }
}
foreach macro $macros {
  if { [string match RM_IHPSG13_* $macro] } {
    set lib $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
  } else {
    set lib $::env(HANDOFF_PARTITION_VIEWS)/${macro}_$corner.lib
  }
  if { ![file exists $lib] } {
    puts "FAIL no timing view of $macro at $corner: $lib"
    exit 1
  }
  read_liberty -corner $corner $lib
  puts "handoff_model: $macro from $lib"
}

read_spef $::env(HANDOFF_SPEF)

# Drivers without parasitics must drive nothing (unused Q_N pins, the tree's
# dummy loads)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] } {
  puts "FAIL no parasitic annotation report"
  exit 1
}
set loaded 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if { $name eq "" || [string match Found* $name] } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    set pin [get_ports -quiet $name]
  }
  if { $pin eq "" } {
    puts "FAIL unparsed line of the annotation report: $line"
    exit 1
  }
  # An unconnected output pin gives the net NULL
  set net [get_nets -quiet -of_objects $pin]
  if { $net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 } {
    puts "FAIL no parasitics on loaded net [get_full_name $net]"
    incr loaded
  }
}
if { $loaded > 0 } {
  exit 1
}
puts "handoff_model: $unannotated drivers without parasitics, none of them loaded"

# Constraints of the mode, with the built tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_clock_latency -source 0 [all_clocks]
foreach clock [all_clocks] {
  set port [get_property $clock sources]
  puts "handoff_model: clock [get_name $clock] on [get_full_name $port]"
}

set output $::env(HANDOFF_LIB)
write_timing_model -scene $corner -library_name [file rootname [file tail $output]] $output
puts "handoff_model: wrote $output"
