# Setup and hold by clock and corner on a placed stage, with placement parasitics
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]
load_design $stage.odb $stage.sdc
estimate_parasitics -placement

# Slack of path ends, read from the end-point report. find_timing_paths
# after a large report crashes this build (signal 11 in getProperty).
proc end_slacks { group corner delay count args } {
  utl::teeStringBegin
  report_checks -path_group $group -corner $corner -path_delay $delay -format end \
    -group_path_count $count -endpoint_path_count 1 -digits 4 {*}$args
  set text [utl::teeStringEnd]
  set slacks {}
  foreach line [split $text "\n"] {
    if { [regexp {(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> slack] } {
      lappend slacks $slack
    }
  }
  return $slacks
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach corner $::env(CORNERS) {
    set failing [end_slacks $name $corner max 20000 -slack_max 0]
    set tns 0.0
    foreach slack $failing {
      set tns [expr {$tns + $slack}]
    }
    set setup [lindex [end_slacks $name $corner max 1] 0]
    set hold [lindex [end_slacks $name $corner min 1] 0]
    puts [format "SLACK %-9s %-5s setup WNS %8s TNS %9.3f failing %5d  hold WNS %8s" \
      $name $corner $setup $tns [llength $failing] $hold]
  }
}

report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -digits 3
report_design_area
