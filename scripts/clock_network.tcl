# Clock-network cells of one level by kind:
#   CLOCK_DB=.../6_final.odb openroad -exit scripts/clock_network.tcl
set database $::env(CLOCK_DB)
set failed 0

proc fail { text } {
  puts "FAIL $text"
  incr ::failed
}

proc finish {} {
  if { $::failed > 0 } {
    puts "clock_network: $::failed failed"
    exit 1
  }
  puts "clock_network: passed"
  exit 0
}

if { ![file exists $database] } {
  fail "missing $database"
  finish
}
read_db $database
set block [ord::get_db_block]
set level [$block getName]

# Roots: every clock input port (clk_core, and at the top clk_smp, clk_host, clk_scan)
set roots {}
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] eq "INPUT" && [string match clk_* [$bterm getName]] && [$bterm getNet] ne "NULL" } {
    lappend roots [$bterm getName]
  }
}
if { [llength $roots] == 0 } {
  fail "$level: no clock port in $database"
  finish
}

# Kind of a cell by master. Clock gates pass the clock on from CLK only, the
# root multiplexers from their data inputs only, and any other logic that a
# clock reaches is listed but not followed.
proc kind { master } {
  switch -glob -- $master {
    sg13g2_buf_* { return buffer }
    sg13g2_inv_* { return inverter }
    sg13g2_dly* { return delay }
    sg13g2_*lgcp_* { return clock_gate }
    sg13g2_mux2_* { return multiplexer }
  }
  return other
}

proc clock_input { kind pin } {
  switch -- $kind {
    clock_gate { return [expr {$pin eq "CLK"}] }
    multiplexer { return [expr {$pin in {A0 A1}}] }
  }
  return 1
}

proc area_um2 { inst } {
  set master [$inst getMaster]
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Walk from the ports through every cell that passes the clock on, and stop
# at registers, latches, macros and partitions
set kinds {buffer inverter delay clock_gate multiplexer other}
foreach kind [concat $kinds balance dummy_load] {
  dict set cells $kind 0
  dict set area $kind 0.0
}
set seen_nets [dict create]
set seen_insts [dict create]
set other_masters [dict create]
set nets [lmap root $roots {[$block findBTerm $root] getNet}]
while { [llength $nets] > 0 } {
  set next {}
  foreach net $nets {
    if { [dict exists $seen_nets [$net getName]] } {
      continue
    }
    dict set seen_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isBlock] || [$master getType] eq "CORE_ANTENNACELL"
           || ([$master isSequential] && ![string match sg13g2_*lgcp_* [$master getName]]) } {
        continue
      }
      set kind [kind [$master getName]]
      if { [dict exists $seen_insts [$inst getName]] } {
        continue
      }
      if { $kind ne "other" && ![clock_input $kind [[$iterm getMTerm] getName]] } {
        continue
      }
      dict set seen_insts [$inst getName] 1
      dict incr cells $kind
      dict set area $kind [expr {[dict get $area $kind] + [area_um2 $inst]}]
      if { $kind eq "other" } {
        dict incr other_masters [$master getName]
        continue
      }
      # The flow's clock balance names each cell clock_balance_<N>
      if { [regexp {(^|/)clock_balance_\d+$} [$inst getName]] } {
        dict incr cells balance
        dict set area balance [expr {[dict get $area balance] + [area_um2 $inst]}]
      }
      set driven 0
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend next [$output getNet]
          incr driven
        }
      }
      # The tree builder adds dummy loads with their outputs left open
      if { $driven == 0 } {
        dict incr cells dummy_load
        dict set area dummy_load [expr {[dict get $area dummy_load] + [area_um2 $inst]}]
      }
    }
  }
  set nets $next
}

puts "clock_network $level: $database, from [join $roots {, }]"
puts [format "%-12s %8s %12s" kind cells area_um2]
foreach kind [concat $kinds balance dummy_load] {
  puts [format "%-12s %8d %12.1f" $kind [dict get $cells $kind] [dict get $area $kind]]
}
set network_kinds {buffer inverter delay clock_gate}
set network_cells [tcl::mathop::+ {*}[lmap kind $network_kinds {dict get $cells $kind}]]
set network_area [tcl::mathop::+ {*}[lmap kind $network_kinds {dict get $area $kind}]]
puts [format "%-12s %8d %12.1f" network $network_cells $network_area]
dict for {master count} $other_masters {
  puts "other cells on a clock net: $master $count"
}

if { [dict get $cells buffer] == 0 } {
  fail "$level: no clock buffer behind [join $roots {, }], so there is no clock tree in $database"
}
finish
