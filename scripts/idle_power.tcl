# OpenROAD steps of scripts/idle_power on a placed database:
#   names: lists every instance with its master and kind, for mapping the simulation's names,
#          and the pin that drives each sg13g2_dllrq latch
#   power: standard-cell power with the activity of one SAIF file
set database $::env(POWER_DB)
if { ![file exists $database] } {
  puts "ERROR missing $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# The pin that drives a latch's D, through buffers, delay cells and inverters,
# with the number of inversions on the way
proc data_source { inst } {
  set iterm [$inst findITerm D]
  set inversions 0
  for { set step 0 } { $step < 64 && $iterm ne "NULL" && [$iterm getNet] ne "NULL" } { incr step } {
    set driver "NULL"
    foreach candidate [[$iterm getNet] getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "NULL" } {
      break
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if { ![regexp {^sg13g2_(buf|dlygate|inv)} $master] } {
      return "[$source getName]/[[$driver getMTerm] getName] [expr {$inversions % 2}]"
    }
    if { [string match sg13g2_inv* $master] } {
      incr inversions
    }
    set iterm [$source findITerm A]
  }
  return "none 0"
}

if { $::env(POWER_STEP) eq "names" } {
  set stream [open $::env(POWER_NAMES) w]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set pins {}
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] in {SIGNAL CLOCK} } {
        lappend pins [$mterm getName]
      }
    }
    set line "[$inst getName] [$master getName] [$master getType] [join $pins ,]"
    if { [string match sg13g2_dllrq* [$master getName]] } {
      append line " [data_source $inst]"
    }
    puts $stream $line
  }
  close $stream
  exit 0
}

# Typical corner, as for the sign-off power figure
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# Standard cells from the platform's Liberty, the copy that sign-off reads
set cell_lib [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2/lib
read_liberty $cell_lib/sg13g2_stdcell_typ_1p20V_25C.lib
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [lsearch -exact $masters [$master getName]] < 0 } {
    lappend masters [$master getName]
  }
}
foreach master $masters {
  if { $master eq "prp_corr" } {
    set view $::env(PARTITION_VIEWS)/prp_corr_typ.lib
  } else {
    set view $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
  }
  if { ![file exists $view] } {
    puts "ERROR missing timing view $view"
    exit 1
  }
  read_liberty $view
}

set tree_buffers [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clkbuf_*]]
set ::clock_tree_built [expr {$tree_buffers > 0}]
read_sdc $::env(POWER_SDC)

set spef [file rootname $database].spef
if { [file exists $spef] } {
  read_spef $spef
  puts "POWER parasitics extracted, $spef"
} else {
  set ::wire_rc_corner typ
  source [file dirname [info script]]/../flow/wire_rc.tcl
  estimate_parasitics -placement
  puts "POWER parasitics estimated from placement"
}

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation

# Tie cells
# Their outputs are constants of the netlist that the RTL simulation does not
# name, and the default activity would have them switch at every clock.
foreach {pattern duty} {sg13g2_tiehi 1 sg13g2_tielo 0} {
  set ties [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $pattern" *] -filter "direction == output"]
  if { [llength $ties] > 0 } {
    set_power_activity -pins $ties -activity 0 -duty $duty
  }
  puts "POWER [llength $ties] $pattern outputs held constant"
}

# Every standard-cell register output must carry the simulation's activity.
# The SRAMs and the partition have registers in their views, so they are
# left out by their master.
set outputs 0
set unannotated 0
foreach pin [all_registers -output_pins] {
  if { [get_property [get_cells -of_objects $pin] ref_name] in $masters } {
    continue
  }
  incr outputs
  if { [lindex [get_property $pin activity] 2] ne "saif" } {
    puts "UNANNOTATED [get_full_name $pin]"
    incr unannotated
  }
}
puts "POWER register_outputs $outputs unannotated $unannotated"
report_power

# design_power gives internal, switching, leakage and total for the whole
# design, then sequential, combinational, clock, macro and pad cells
set figures [sta::design_power [sta::cmd_scene]]
if { [llength $figures] != 24 } {
  puts "ERROR design_power gave [llength $figures] figures, not 24"
  exit 1
}
set cells {}
foreach column {0 1 2} {
  set sum 0.0
  foreach group {1 2 3} {
    set sum [expr {$sum + [lindex $figures [expr {4 * $group + $column}]]}]
  }
  lappend cells $sum
}
puts [format "POWER standard_cells internal %.6e switching %.6e leakage %.6e" {*}$cells]
