# Flat timing of prp with its partitions' netlists, one mode a session:
#   sta:      FLAT_MODE=func FLAT_SDC=... FLAT_TOP=prp.v FLAT_TOP_SPEF=... FLAT_PARTITION=prp_corr.v FLAT_PARTITION_SPEF=... sta -exit scripts/flat_timing.tcl
#   openroad: FLAT_DB=... FLAT_NETLIST=... FLAT_SPEF=... openroad -exit scripts/flat_timing.tcl
# A placed level has no netlist or SPEF of its own, so openroad writes them
# first, with parasitics estimated from placement.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# Standard cells from the platform's Liberty, the copy that sign-off reads
set cell_lib [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2/lib

if { [info commands read_db] ne "" } {
  read_db $::env(FLAT_DB)
  read_liberty $cell_lib/sg13g2_stdcell_typ_1p20V_25C.lib
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { [string match RM_IHPSG13_* $master] && [get_lib_cells -quiet */$master] eq "" } {
      read_liberty $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
    }
  }
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
  write_verilog $::env(FLAT_NETLIST)
  exit
}

set mode $::env(FLAT_MODE)
set failed 0
foreach file [list $::env(FLAT_SDC) $::env(FLAT_TOP) $::env(FLAT_TOP_SPEF) $::env(FLAT_PARTITION) $::env(FLAT_PARTITION_SPEF)] {
  if { ![file exists $file] } {
    puts "FAIL missing $file"
    exit 1
  }
}

# Libraries of both corners, with the SRAMs that the netlists name
set srams {}
foreach netlist [list $::env(FLAT_TOP) $::env(FLAT_PARTITION)] {
  set text [read [open $netlist]]
  foreach master [regexp -all -inline {RM_IHPSG13_\w+} $text] {
    if { [lsearch -exact $srams $master] < 0 } {
      lappend srams $master
    }
  }
}
define_corners slow fast
foreach {corner cells memories} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
  read_liberty -corner $corner $cell_lib/sg13g2_stdcell_$cells.lib
  foreach sram $srams {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${sram}_$memories.lib
  }
}

# Both levels linked into one flat design
read_verilog $::env(FLAT_PARTITION)
read_verilog $::env(FLAT_TOP)
link_design prp
set partitions [get_cells -filter "ref_name == prp_corr" *]
if { [llength $partitions] != 4 } {
  puts "FAIL [llength $partitions] partitions linked, not 4"
  exit 1
}
# Each level's SPEF serves both corners. Read once for each corner, the
# partitions' parasitics did not hold (90,501 drivers without parasitics, and
# hold misses at their SRAM inputs that sign-off does not see).
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(FLAT_PARTITION_SPEF)
}

# Drivers without parasitics. On the routed levels these are outputs with no
# load (unused Q_N pins and the tree's dummy loads), 9,743 in all.
sta::redirect_string_begin
report_parasitic_annotation
set text [sta::redirect_string_end]
if { ![regexp {Found (\d+) unannotated drivers} $text -> unannotated] } {
  puts "FAIL no parasitic annotation report"
  exit 1
}
puts "flat_timing parasitics: $unannotated unannotated drivers"

# Clocks are propagated where the netlists carry a built tree
set ::clock_tree_built [expr {[llength [get_cells -quiet -hierarchical clkbuf_*]] > 0}]
read_sdc $::env(FLAT_SDC)
puts "flat_timing prp, mode $mode: [llength [get_cells -hierarchical *]] instances, parasitics $::env(FLAT_PARASITICS),\
 [expr {$::clock_tree_built ? "propagated clocks" : "ideal clocks (no tree yet)"}]"

# Worst and total negative slack of every path end, read from the end-point
# report, per corner and check
proc end_slacks { corner delay } {
  sta::redirect_string_begin
  report_checks -scenes $corner -path_delay $delay -format end -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0 -digits 4
  set text [sta::redirect_string_end]
  set slacks {}
  foreach line [split $text "\n"] {
    if { [regexp {(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> slack] } {
      lappend slacks $slack
    }
  }
  return $slacks
}

puts [format "%-6s %-5s %-6s %10s %10s %8s" mode corner check wns_ns tns_ns failing]
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    set slacks [end_slacks $corner $delay]
    set worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : 0.0}]
    set total [expr {[llength $slacks] ? [tcl::mathfunc::double [::tcl::mathop::+ {*}$slacks]] : 0.0}]
    puts [format "%-6s %-5s %-6s %10.3f %10.3f %8d" $mode $corner $check $worst $total [llength $slacks]]
    if { [llength $slacks] > 0 } {
      incr failed
    }
  }
}

foreach {corner delay} {slow max fast min} {
  report_checks -scenes $corner -path_delay $delay -fields {slew cap fanout} -digits 3
}

if { $failed > 0 } {
  puts "flat_timing: $failed of 4 corner and check pairs fail"
  exit 1
}
puts "flat_timing: passed"
