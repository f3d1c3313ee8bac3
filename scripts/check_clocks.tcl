# Clock insertion delay and skew of one level, mode and corner, on a database with a built tree:
#   CHECK_DB=... CHECK_SDC=... CHECK_MODE=func CHECK_CORNER=slow [PARTITION_VIEWS=dir] openroad -exit scripts/check_clocks.tcl
set database $::env(CHECK_DB)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set failed 0

proc fail { text } {
  puts "FAIL $text"
  incr ::failed
}

proc finish {} {
  if { $::failed > 0 } {
    puts "check_clocks: $::failed failed"
    exit 1
  }
  puts "check_clocks: passed"
  exit 0
}

foreach file [list $database $::env(CHECK_SDC)] {
  if { ![file exists $file] } {
    fail "missing $file"
    finish
  }
}
read_db $database
set block [ord::get_db_block]
set level [$block getName]

# Libraries of this corner, found from the database's masters
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# Standard cells from the platform's Liberty, the copy that sign-off reads
set cell_lib [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2/lib
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $cell_lib/sg13g2_stdcell_$cell_corner.lib
set partitions {}
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  if { [$master getName] eq "prp_corr" } {
    lappend partitions [$inst getName]
  }
  if { [lsearch -exact $macro_masters [$master getName]] < 0 } {
    lappend macro_masters [$master getName]
  }
}
foreach master $macro_masters {
  if { $master eq "prp_corr" } {
    set view $::env(PARTITION_VIEWS)/prp_corr_$corner.lib
  } else {
    set view $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
  }
  if { ![file exists $view] } {
    fail "missing timing view $view"
    finish
  }
  read_liberty $view
}

# A tree built by clock_tree_synthesis has its clkbuf_ cells
set tree_buffers 0
foreach inst [$block getInsts] {
  if { [string match clkbuf_* [$inst getName]] } {
    incr tree_buffers
  }
}
if { $tree_buffers == 0 } {
  fail "$level: no clock tree in $database"
  finish
}

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

set spef [file rootname $database].spef
if { [file exists $spef] } {
  read_spef $spef
  set parasitics "extracted, $spef"
} else {
  set ::wire_rc_corner $corner
  source [file dirname [info script]]/../flow/wire_rc.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Internal latency of the partition at this corner, from the clock pin's
# min_clock_tree_path and max_clock_tree_path in its view, which carry no derate
set internal_min ""
set internal_max ""
if { [llength $partitions] > 0 } {
  set view $::env(PARTITION_VIEWS)/prp_corr_$corner.lib
  set text [read [open $view]]
  set number {values\("([-0-9.eE]+)"\);}
  foreach kind {min max} {
    set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*$number\\s*.\\s*cell_fall\\(scalar\\) .\\s*$number"
    if { ![regexp $pattern $text -> rise fall] } {
      fail "no ${kind}_clock_tree_path on the clock pin in $view"
      finish
    }
    set internal($kind) $rise
  }
  set internal_min $internal(min)
  set internal_max $internal(max)
}

# Limits, in ns
if { $level eq "prp_corr" } {
  set insertion_limits [dict create * 2.7]
} else {
  set insertion_limits [dict create clk_core 5.1 clk_scan 5.1 clk_smp 2.7 clk_host 2.7]
}
set partition_limit 2.7
set skew_limit 0.7

# A clock pin's latency is its late arrival from the source's rising edge. Where
# the tree inverts, that edge arrives as a fall, and the rise at the pin belongs
# to the next falling edge, half a period later, so the smaller of the two is taken.
proc latency { pin } {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if { $rise eq "" || $fall eq "" } {
    return ""
  }
  return [expr {min($rise, $fall)}]
}

puts "check_clocks $level, mode $mode, corner $corner: $database, parasitics $parasitics, late arrivals with the SDC's derates"
puts [format "%-10s %-18s %6s %8s %8s %8s %8s %8s  %s" clock sinks count min_ns max_ns limit_ns skew_ns limit_ns result]

proc row { clock kind count shortest longest limit skew skew_limit } {
  set ok [expr {$count > 0 && $longest <= $limit}]
  if { $skew eq "-" } {
    set skew_text -
    set skew_limit_text -
  } else {
    set ok [expr {$ok && $skew <= $skew_limit}]
    set skew_text [format %.3f $skew]
    set skew_limit_text [format %.2f $skew_limit]
  }
  puts [format "%-10s %-18s %6d %8.3f %8.3f %8.2f %8s %8s  %s" $clock $kind $count $shortest $longest $limit \
    $skew_text $skew_limit_text [expr {$ok ? "PASS" : "FAIL"}]]
  if { !$ok } {
    incr ::failed
  }
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  if { [dict exists $insertion_limits $name] } {
    set limit [dict get $insertion_limits $name]
  } else {
    set limit [dict get $insertion_limits *]
  }

  # Own registers: flops and latches, without SRAMs and partitions
  set arrivals {}
  foreach pin [all_registers -clock $name -clock_pins] {
    set inst [$block findInst [get_name [get_cells -of_objects $pin]]]
    if { $inst ne "NULL" && [[$inst getMaster] isBlock] } {
      continue
    }
    set value [latency $pin]
    if { $value eq "" } {
      fail "$name: no arrival at [get_full_name $pin]"
      continue
    }
    lappend arrivals $value
  }
  if { [llength $arrivals] == 0 } {
    fail "$name: no registers"
    continue
  }
  set own_min [tcl::mathfunc::min {*}$arrivals]
  set own_max [tcl::mathfunc::max {*}$arrivals]
  row $name registers [llength $arrivals] $own_min $own_max $limit [expr {$own_max - $own_min}] $skew_limit

  # Partitions: arrival at each clock pin plus the view's internal latency
  set pin_arrivals {}
  foreach partition $partitions {
    set pin [get_pins $partition/clk_core]
    if { [lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] $name] < 0 } {
      continue
    }
    set value [latency $pin]
    if { $value eq "" } {
      fail "$name: no arrival at $partition/clk_core"
      continue
    }
    lappend pin_arrivals $value
  }
  if { [llength $pin_arrivals] == 0 } {
    continue
  }
  set pin_min [tcl::mathfunc::min {*}$pin_arrivals]
  set pin_max [tcl::mathfunc::max {*}$pin_arrivals]
  row $name partition_pins [llength $pin_arrivals] $pin_min $pin_max $limit [expr {$pin_max - $pin_min}] $skew_limit
  row $name partition_view 1 $internal_min $internal_max $partition_limit - $skew_limit
  set shortest [expr {min($own_min, $pin_min + $internal_min)}]
  set longest [expr {max($own_max, $pin_max + $internal_max)}]
  row $name flat [expr {[llength $arrivals] + [llength $pin_arrivals]}] $shortest $longest $limit [expr {$longest - $shortest}] $skew_limit
}

finish
