# Scan chains stitched by location, after global placement

set block [ord::get_db_block]
set level [$block getName]

# A flop's branch is the clock net that it shares with the flops of equal
# latency, reached from its clock pin through buffers only. Its domain is the
# functional clock port above that, reached through clock gates and the A0
# leg of the root muxes.
proc scan_clock_source { net } {
  set branch "NULL"
  while { 1 } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "NULL" } {
      set ports [$net getBTerms]
      if { [llength $ports] != 1 } {
        error "scan: clock net [$net getName] has no driver"
      }
      if { $branch eq "NULL" } {
        set branch $net
      }
      return [list $branch [[lindex $ports 0] getName]]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_buf_* {
        set pin A
      }
      sg13g2_inv_* {
        set pin A
      }
      sg13g2_slgcp_* -
      sg13g2_lgcp_* {
        set pin CLK
      }
      sg13g2_mux2_* {
        set pin A0
      }
      default {
        error "scan: clock net [$net getName] is driven by [$inst getName] ($master)"
      }
    }
    if { $branch eq "NULL" && ![string match sg13g2_buf_* $master] } {
      set branch $net
    }
    set net [[$inst findITerm $pin] getNet]
  }
}

# Serpentine over horizontal strips, entered at the corner nearest (x, y).
# The strip count minimizes the strip runs plus the steps within a strip for
# flops spread evenly over their box.
proc scan_snake { flops x y } {
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [$flop getLocation] fx fy
    lappend xs $fx
    lappend ys $fy
  }
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]
  set width [expr {max($x_max - $x_min, 1)}]
  set height [expr {max($y_max - $y_min, 1)}]
  set strips [expr {max(1, round(sqrt([llength $flops] * $height / (3.0 * $width))))}]
  set from_top [expr {abs($y - $y_max) < abs($y - $y_min)}]
  set from_right [expr {abs($x - $x_max) < abs($x - $x_min)}]

  set keyed {}
  foreach flop $flops fx $xs fy $ys {
    set strip [expr {min($strips - 1, int(($fy - $y_min) * $strips / $height))}]
    if { $from_top } {
      set strip [expr {$strips - 1 - $strip}]
    }
    set forward [expr {($strip % 2 == 0) != $from_right}]
    lappend keyed [list $strip [expr {$forward ? $fx : -$fx}] $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc scan_port_centre { port } {
  set box [[lindex [$port getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_connect { inst pin net } {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# Scan flops
set flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL" } {
    lappend flops $inst
  } elseif { [string match sg13g2_df* [$master getName]] } {
    lappend plain [$inst getName]
  }
}
if { [llength $plain] > 0 } {
  error "scan: [llength $plain] flops were not swapped for scan flops: [lrange $plain 0 4]"
}
foreach flop $flops {
  if { [[$flop findITerm SCD] getNet] ne "NULL" } {
    error "scan: [$flop getName] is already on a chain"
  }
}

# Free chains: scan_in ports that nothing loads yet
set free_chains {}
foreach port [$block getBTerms] {
  if { [regexp {^scan_in\[(\d+)\]$} [$port getName] -> index]
       && [llength [[$port getNet] getITerms]] == 0 } {
    lappend free_chains $index
  }
}
set free_chains [lsort -integer $free_chains]
if { [llength $free_chains] == 0 } {
  error "scan: no free scan_in port"
}

# Scan ports sit together, and every domain's order starts there
set port_x 0
set port_y 0
foreach index $free_chains {
  lassign [scan_port_centre [$block findBTerm "scan_in\[$index\]"]] px py
  set port_x [expr {$port_x + $px / double([llength $free_chains])}]
  set port_y [expr {$port_y + $py / double([llength $free_chains])}]
}

# Flops by domain and branch
set branch_of [dict create]
set domain_flops [dict create]
foreach flop $flops {
  lassign [scan_clock_source [[$flop findITerm CLK] getNet]] branch port
  if { ![regexp {^clk_(core|smp|host)$} $port -> domain] } {
    error "scan: [$flop getName] is clocked from $port"
  }
  dict set branch_of $flop $branch
  dict lappend domain_flops $domain $flop
}
set domains [lsort [dict keys $domain_flops]]

# Partitions with chains of their own, which make this level the top
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" && [[$inst getMaster] findMTerm "scan_in\[0\]"] ne "NULL" } {
    lappend partitions $inst
  }
}

# Chains per domain, each new chain going to the domain whose chains are
# longest
set chain_counts [dict create]
foreach domain $domains {
  dict set chain_counts $domain 1
}
if { [llength $domains] > [llength $free_chains] } {
  error "scan: [llength $domains] domains for [llength $free_chains] chains"
}
for { set spare [expr {[llength $free_chains] - [llength $domains]}] } { $spare > 0 } { incr spare -1 } {
  set busiest ""
  set busiest_length 0
  foreach domain $domains {
    set count [llength [dict get $domain_flops $domain]]
    set length [expr {int(ceil(double($count) / [dict get $chain_counts $domain]))}]
    if { $length > $busiest_length } {
      set busiest $domain
      set busiest_length $length
    }
  }
  dict incr chain_counts $busiest
}
set chain_limit [expr {[llength $partitions] > 0 ? 700 : 0}]
foreach domain $domains {
  set longest [expr {int(ceil(double([llength [dict get $domain_flops $domain]]) / [dict get $chain_counts $domain]))}]
  if { $chain_limit > 0 && $longest > $chain_limit } {
    error "scan: chains of $domain are $longest flops long, limit $chain_limit"
  }
}

# Order each domain branch by branch, always taking the branch whose centre
# is nearest to the end of the order so far, and cut it into balanced chains
set chains {}
set chain_domain [dict create]
foreach domain $domains {
  set members [dict create]
  foreach flop [dict get $domain_flops $domain] {
    dict lappend members [dict get $branch_of $flop] $flop
  }
  set x $port_x
  set y $port_y
  set order {}
  while { [dict size $members] > 0 } {
    set nearest ""
    set nearest_distance 0
    dict for {branch branch_flops} $members {
      set sum_x 0.0
      set sum_y 0.0
      foreach flop $branch_flops {
        lassign [$flop getLocation] fx fy
        set sum_x [expr {$sum_x + $fx}]
        set sum_y [expr {$sum_y + $fy}]
      }
      set count [llength $branch_flops]
      set distance [expr {abs($sum_x / $count - $x) + abs($sum_y / $count - $y)}]
      if { $nearest eq "" || $distance < $nearest_distance } {
        set nearest $branch
        set nearest_distance $distance
      }
    }
    set run [scan_snake [dict get $members $nearest] $x $y]
    lassign [[lindex $run end] getLocation] x y
    lappend order {*}$run
    dict unset members $nearest
  }

  set count [dict get $chain_counts $domain]
  set total [llength $order]
  set start 0
  for { set i 0 } { $i < $count } { incr i } {
    set length [expr {$total / $count + ($i < $total % $count ? 1 : 0)}]
    lappend chains [lrange $order $start [expr {$start + $length - 1}]]
    dict set chain_domain [expr {[llength $chains] - 1}] $domain
    incr start $length
  }
}

# A synchronizer's first stage must feed flops only, so it never ends a chain
# or feeds a lockup latch: such a flop trades places with the nearest flop
# before it on the same branch.
set placed_chains {}
foreach chain $chains {
  for { set i [expr {[llength $chain] - 1}] } { $i >= 0 } { incr i -1 } {
    set flop [lindex $chain $i]
    set branch [dict get $branch_of $flop]
    set last [expr {$i == [llength $chain] - 1 || [dict get $branch_of [lindex $chain [expr {$i + 1}]]] ne $branch}]
    if { !$last || ![string match *sync_stage1_q* [$flop getName]] } {
      continue
    }
    set j [expr {$i - 1}]
    while { $j >= 0 && [dict get $branch_of [lindex $chain $j]] eq $branch
            && [string match *sync_stage1_q* [[lindex $chain $j] getName]] } {
      incr j -1
    }
    if { $j < 0 || [dict get $branch_of [lindex $chain $j]] ne $branch } {
      error "scan: no place for synchronizer stage [$flop getName] inside its branch"
    }
    set other [lindex $chain $j]
    lset chain $j $flop
    lset chain $i $other
  }
  lappend placed_chains $chain
}
set chains $placed_chains

# Stitching. Chain outputs are held low outside scan mode at both levels, so
# each chain ends in an AND with scan_mode.
set db [ord::get_db]
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set and_master [$db findMaster sg13g2_and2_1]
set scan_en [[$block findBTerm scan_en] getNet]
set scan_mode [[$block findBTerm scan_mode] getNet]
set lockups {}
set summary {}

foreach chain $chains index $free_chains {
  set chain_number [llength $summary]
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set net [$in_port getNet]
  set previous "NULL"
  lassign [scan_port_centre $in_port] x y
  set wire 0
  set latches 0
  foreach flop $chain {
    if { $previous ne "NULL" && [dict get $branch_of $previous] ne [dict get $branch_of $flop] } {
      # Lockup latch, open while the launching branch's clock is low
      set name scan_lockup_${index}_$latches
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_master ${name}_tie]
      set reset [odb::dbNet_create $block ${name}_reset]
      set q [odb::dbNet_create $block ${name}_q]
      scan_connect $tie L_HI $reset
      scan_connect $latch RESET_B $reset
      scan_connect $latch D $net
      scan_connect $latch GATE_N [[$previous findITerm CLK] getNet]
      scan_connect $latch Q $q
      lassign [$previous getLocation] lx ly
      foreach cell [list $latch $tie] {
        $cell setLocation $lx $ly
        $cell setPlacementStatus PLACED
      }
      lappend lockups [list $index $name [$previous getName] [$flop getName] [[dict get $branch_of $previous] getName]]
      incr latches
      set net $q
    }
    scan_connect $flop SCD $net
    lassign [$flop getLocation] fx fy
    set wire [expr {$wire + abs($fx - $x) + abs($fy - $y)}]
    set x $fx
    set y $fy
    scan_connect $flop SCE $scan_en
    set net [[$flop findITerm Q] getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block scan_q_[$flop getName]]
      [$flop findITerm Q] connect $net
    }
    set previous $flop
  }

  # Chain output, in place of the tie cell that held it low
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    if { ![string match sg13g2_tie* [[$driver getMaster] getName]] } {
      error "scan: scan_out\[$index\] is driven by [$driver getName], not a tie cell"
    }
    odb::dbInst_destroy $driver
  }
  set gate [odb::dbInst_create $block $and_master scan_out_gate_$index]
  scan_connect $gate A $net
  scan_connect $gate B $scan_mode
  scan_connect $gate X $out_net
  lassign [$previous getLocation] lx ly
  $gate setLocation $lx $ly
  $gate setPlacementStatus PLACED

  lassign [scan_port_centre $out_port] px py
  set wire [expr {$wire + abs($px - $x) + abs($py - $y)}]
  lappend summary [list $index [dict get $chain_domain $chain_number] [llength $chain] $latches \
    [expr {round([ord::dbu_to_microns [expr {round($wire)}]])}] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}

# Chains of the partitions, which the RTL wires to the top's ports
set through {}
foreach partition $partitions {
  foreach iterm [$partition getITerms] {
    if { ![regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> inner] } {
      continue
    }
    set ports [[$iterm getNet] getBTerms]
    set out_net [[$partition findITerm "scan_out\[$inner\]"] getNet]
    set out_name "-"
    for { set steps 0 } { $steps < 8 && $out_net ne "NULL" } { incr steps } {
      if { [llength [$out_net getBTerms]] > 0 } {
        set out_name [[lindex [$out_net getBTerms] 0] getName]
        break
      }
      set loads [$out_net getITerms]
      set next "NULL"
      foreach load $loads {
        if { [$load isInputSignal] } {
          foreach output [[$load getInst] getITerms] {
            if { [$output isOutputSignal] } {
              set next [$output getNet]
            }
          }
        }
      }
      set out_net $next
    }
    lassign [scan_clock_source [[$partition findITerm clk_core] getNet]] branch port
    regexp {^clk_(\w+)$} $port -> domain
    lappend through [list [[lindex $ports 0] getName] $out_name $domain [$partition getName] \
      [[$partition getMaster] getName] $inner]
  }
}

# Chain report
if { [info exists ::env(SCAN_CHAIN_REPORT)] } {
  set report_file $::env(SCAN_CHAIN_REPORT)
} else {
  set report_file $::env(REPORTS_DIR)/scan_chains.rpt
}
set report [open $report_file w]
puts $report "Scan chains of $level, stitched by location after global placement"
puts $report ""
puts $report "[llength $flops] scan flops on [llength $chains] chains with [llength $lockups] lockup latches"
puts $report ""
puts $report [format "%-8s %7s %7s %9s" domain flops chains longest]
foreach domain $domains {
  set count [llength [dict get $domain_flops $domain]]
  set longest [expr {int(ceil(double($count) / [dict get $chain_counts $domain]))}]
  puts $report [format "%-8s %7d %7d %9d" $domain $count [dict get $chain_counts $domain] $longest]
}
puts $report ""
puts $report [format "%-6s %-13s %-13s %-7s %6s %8s %8s  %s" chain scan_in scan_out domain flops lockups wire_um "first and last flop"]
foreach row $summary {
  lassign $row index domain length latches wire first last
  puts $report [format "%-6d %-13s %-13s %-7s %6d %8d %8d  %s %s" $index "scan_in\[$index\]" "scan_out\[$index\]" \
    $domain $length $latches $wire $first $last]
}
if { [llength $through] > 0 } {
  puts $report ""
  puts $report "Partition chains"
  puts $report [format "%-6s %-13s %-13s %-7s %-10s %-10s %s" chain scan_in scan_out domain instance block "block chain"]
  foreach row [lsort -dictionary -index 0 $through] {
    lassign $row in_name out_name domain instance block inner
    regexp {\[(\d+)\]} $in_name -> index
    puts $report [format "%-6d %-13s %-13s %-7s %-10s %-10s %d" $index $in_name $out_name $domain $instance $block $inner]
  }
}
puts $report ""
puts $report "Lockup latches"
puts $report [format "%-6s %-20s %-32s %s" chain latch clock "launching flop, capturing flop"]
foreach row $lockups {
  lassign $row index name launch capture clock
  puts $report [format "%-6d %-20s %-32s %s %s" $index $name $clock $launch $capture]
}
close $report

puts "scan: [llength $flops] flops on [llength $chains] chains, [llength $lockups] lockup latches, report in $report_file"
