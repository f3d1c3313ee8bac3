# Clock arrival error of placement estimates against a routed extraction, at
# the slow corner in functional mode, for the top's core domain. It compares
# each register's late clock arrival (and each partition clock pin's) under
# the routed SPEF with its arrival under estimate_parasitics -placement, for
# the platform's clock wire values, for each metal layer's values and for the
# fitted values of flow/wire_rc.tcl. It is a
# probe for choosing the estimate that the clock balance runs on; make does
# not run it.
#   CHECK_DB=.../6_final.odb PARTITION_VIEWS=build/prp_corr/views openroad -exit scripts/clock_estimate.tcl
set database $::env(CHECK_DB)
set spef [file rootname $database].spef
foreach file [list $database $spef $::env(PARTITION_VIEWS)/prp_corr_slow.lib] {
  if { ![file exists $file] } {
    puts "clock_estimate: missing $file"
    exit 1
  }
}
set flow [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach view [glob $platform/lib/RM_IHPSG13_*_slow_1p08V_125C.lib] {
  read_liberty $view
}
read_liberty $::env(PARTITION_VIEWS)/prp_corr_slow.lib
read_db $database
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/prp_func.sdc
set_propagated_clock [all_clocks]

# Late arrival at each clock pin of the core domain; where the tree inverts,
# the smaller of rise and fall, as in scripts/check_clocks.tcl
proc arrivals {} {
  set result [dict create]
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if { $rise ne "" && $fall ne "" } {
      dict set result [get_full_name $pin] [expr {min($rise, $fall)}]
    }
  }
  return $result
}

source $platform/setRC.tcl
read_spef $spef
set extracted [arrivals]
if { [dict size $extracted] == 0 } {
  puts "clock_estimate: no clock arrival read"
  exit 1
}

proc compare { label } {
  estimate_parasitics -placement
  set estimated [arrivals]
  set registers {}
  set pins {}
  dict for {name value} $::extracted {
    if { ![dict exists $estimated $name] } {
      puts "clock_estimate: no estimated arrival at $name"
      exit 1
    }
    set error [expr {[dict get $estimated $name] - $value}]
    if { [string match */clk_core $name] } {
      lappend pins $error
    } else {
      lappend registers $error
    }
  }
  set registers [lsort -real $registers]
  set count [llength $registers]
  puts [format "%-10s %6d %7.3f %7.3f %7.3f %7.3f %7.3f  %s" $label $count [lindex $registers 0] \
    [lindex $registers [expr {$count / 20}]] [lindex $registers [expr {$count / 2}]] \
    [lindex $registers [expr {$count * 19 / 20}]] [lindex $registers end] [lmap error $pins {format %.3f $error}]]
}

puts "clock_estimate: estimated minus extracted late clock arrival, ns, $database"
puts [format "%-10s %6s %7s %7s %7s %7s %7s  %s" clock_rc registers min p5 median p95 max partition_pins]
compare platform
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set_wire_rc -clock -layer $layer
  compare $layer
}
# The fitted values that every estimate of the flow uses, last, since they
# set the layers' values as well
set ::wire_rc_corner slow
source [file dirname [info script]]/../flow/wire_rc.tcl
compare fitted
exit 0
