# Helper of scripts/idle_power, in one of two steps on a placed database:
#   names: lists every instance with its master and kind, for mapping the simulation's names
#   power: standard-cell power with the activity of one SAIF file
set database $::env(POWER_DB)
if { ![file exists $database] } {
  puts "ERROR missing $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]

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
    puts $stream "[$inst getName] [$master getName] [$master getType] [join $pins ,]"
  }
  close $stream
  exit 0
}

# Typical corner, as for the sign-off power figure
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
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
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  puts "POWER parasitics estimated from placement"
}

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation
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
