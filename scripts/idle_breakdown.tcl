# Idle power of the top's standard cells by line of its idle budget
proc fail { text } {
  puts "FAIL $text"
  puts "idle_breakdown: failed"
  exit 1
}

set step [expr {[info exists ::env(BREAKDOWN_STEP)] ? $::env(BREAKDOWN_STEP) : "power"}]
if { $step ni {trace power} } {
  fail "unknown step $step"
}
set variables [expr {$step eq "trace" ? {POWER_DB} : {POWER_DB POWER_SDC POWER_IDLE_SAIF POWER_WORKLOAD_SAIF}}]
foreach variable $variables {
  if { ![info exists ::env($variable)] } {
    fail "$variable is not set"
  }
  if { ![file exists $::env($variable)] } {
    fail "missing $::env($variable)"
  }
}
set database $::env(POWER_DB)
read_db $database
set block [ord::get_db_block]

# Clock roots and branch gates
# Every clock cell and register takes the branch of the nearest root or gate
# above it. A unit or load gate below a wake gate passes that branch on, and
# any other starts a gated branch of its own. The sample domain's gated
# branch stays on the sample line.
set ports {clk_smp sample clk_core feed clk_host host_free clk_scan scan}
set roots {
  u_clocks/u_smp_clock_mux/u_cell sample
  u_clocks/u_core_clock_mux/u_cell feed
  u_clocks/u_host_clock_mux/u_cell host_free
}
set branch_gates {
  u_clocks/u_core_free_gate/u_cell core_free
  u_clocks/u_core_wake_gate/u_cell core_wake
  u_host_link/u_host_wake_gate/u_cell host_wake
}
set gated_branch {
  sample       sample_gated
  sample_gated sample_gated
  feed         core_gated
  core_free    core_gated
  core_wake    core_wake
  core_gated   core_gated
  host_free    host_gated
  host_wake    host_wake
  host_gated   host_gated
  scan         scan
}
foreach name [concat [dict keys $roots] [dict keys $branch_gates]] {
  if { [$block findInst $name] eq "NULL" } {
    fail "no clock root or gate $name in $database"
  }
}

set register_pattern {^sg13g2_(s?df|dl[lh])}
set buffer_pattern {^sg13g2_(buf|inv|dlygate)}
set gate_pattern {^sg13g2_s?lgcp}

# Clock network from the ports
# branch: clock cell or register by name, with its branch
# macro_clock: clock pin of an SRAM or partition, with its branch
set branch [dict create]
set macro_clock [dict create]
set queue {}
foreach {port label} $ports {
  set bterm [$block findBTerm $port]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    fail "no clock port $port in $database"
  }
  lappend queue [list [$bterm getNet] $label]
}
while { [llength $queue] > 0 } {
  set next {}
  foreach entry $queue {
    lassign $entry net label
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set clock_pin [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
      set outgoing ""
      if { [[$inst getMaster] isBlock] } {
        if { $clock_pin } {
          dict set macro_clock $name/$pin $label
        }
        continue
      } elseif { [dict exists $roots $name] } {
        if { $pin ne "A0" } {
          continue
        }
        if { [dict get $roots $name] ne $label } {
          fail "root $name reached from the $label port"
        }
        set outgoing $label
      } elseif { [regexp $gate_pattern $master] } {
        if { $pin ne "CLK" } {
          continue
        }
        if { [dict exists $branch_gates $name] } {
          set outgoing [dict get $branch_gates $name]
        } else {
          set outgoing [dict get $gated_branch $label]
        }
      } elseif { [regexp $register_pattern $master] } {
        if { $clock_pin } {
          dict set branch $name $label
        }
        continue
      } elseif { [regexp $buffer_pattern $master] && $pin eq "A" } {
        set outgoing $label
      } else {
        continue
      }
      if { [dict exists $branch $name] } {
        fail "clock cell $name on the $label branch and the [dict get $branch $name] branch"
      }
      dict set branch $name $label
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend next [list [$output getNet] $outgoing]
        }
      }
    }
  }
  set queue $next
}
foreach name [concat [dict keys $roots] [dict keys $branch_gates]] {
  if { ![dict exists $branch $name] } {
    fail "$name is not reached from a clock port"
  }
}

# Clock cells on the path to the partitions' clock pins
set to_partition [dict create]
set partitions 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "prp_corr" } {
    continue
  }
  incr partitions
  set net [[$inst findITerm clk_core] getNet]
  while { $net ne "NULL" } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" || ![dict exists $branch [$driver getName]] } {
      break
    }
    dict set to_partition [$driver getName] 1
    set input [$driver findITerm A0]
    if { $input eq "NULL" } {
      set input [$driver findITerm A]
    }
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
}
if { $partitions != 4 } {
  fail "$partitions partitions in $database, not 4"
}

# Branch of an SRAM or partition input, from the clock pin of its port:
# A_DIN takes A_CLK, and a macro with one clock pin takes that pin
proc macro_pin_branch { inst pin } {
  set best ""
  set clocks {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] ne "CLOCK" } {
      continue
    }
    set clock [$mterm getName]
    lappend clocks $clock
    set prefix [string range $clock 0 end-3]
    if { [string match -nocase *clk $clock] && [string first $prefix $pin] == 0
         && [string length $prefix] > [string length [lindex $best 0]] } {
      set best [list $prefix $clock]
    }
  }
  if { $best eq "" && [llength $clocks] == 1 } {
    set best [list "" [lindex $clocks 0]]
  }
  set key [$inst getName]/[lindex $best 1]
  if { $best eq "" || ![dict exists $::macro_clock $key] } {
    return none
  }
  return [dict get $::macro_clock $key]
}

# Branches of the registers, gates and macro inputs that a cell's output
# reaches through logic
set ::endpoints [dict create]
proc endpoint_branches { inst } {
  set name [$inst getName]
  if { [dict exists $::endpoints $name] } {
    return [dict get $::endpoints $name]
  }
  dict set ::endpoints $name {}
  set found {}
  foreach output [$inst getITerms] {
    if { ![$output isOutputSignal] || [$output getNet] eq "NULL" } {
      continue
    }
    if { [llength [[$output getNet] getBTerms]] > 0 } {
      lappend found port
    }
    foreach iterm [[$output getNet] getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if { [[$load getMaster] isBlock] } {
        lappend found [macro_pin_branch $load [[$iterm getMTerm] getName]]
      } elseif { [regexp $::register_pattern $master] || [regexp $::gate_pattern $master] } {
        lappend found [expr {[dict exists $::branch [$load getName]] ? [dict get $::branch [$load getName]] : "none"}]
      } else {
        lappend found {*}[endpoint_branches $load]
      }
    }
  }
  set found [lsort -unique $found]
  dict set ::endpoints $name $found
  return $found
}

# Lines and sub-lines, with the budgets of the plan's idle budget table
# ("Power, drop and hold budgets"). As there, the balance and delay cells of
# each running branch count in that branch's line and not in the last one.
set lines {
  sample    {"sample domain (time base, capture, tree)" 0.26}
  core_free {"core free branch" 0.51}
  feed      {"partitions' clock feed and its delay" 0.18}
  host      {"host free registers, tree and delay" 0.32}
  rest      {"gates, hold cells on port data, logic and leakage" 0.25}
}
set branch_line {
  sample       sample
  sample_gated sample
  feed         feed
  core_free    core_free
  host_free    host
  core_wake    rest
  core_gated   rest
  host_wake    rest
  host_gated   rest
  scan         rest
}
set sublines {
  sample    {tree registers logic}
  core_free {tree registers}
  feed      {path shared}
  host      {tree registers}
  rest      {gates delay balance stopped tie logic physical leakage}
}
set subline_names {
  tree       "clock tree cells and root"
  registers  "registers"
  logic      "logic"
  tie        "tie cells"
  physical   "fill, decap and antenna cells"
  path       "buffers on the path to the partitions"
  shared     "other core root buffers"
  gates      "clock gates"
  delay      "delay cells"
  balance    "clock balance cells"
  stopped    "stopped branches (wake and load gates, scan clock)"
  leakage    "leakage of every line"
}

# Every standard cell to one line
# assigned: instance name with its line and sub-line
# clock_extra: balance and delay cells of the clock network, with their branch
set assigned [dict create]
set unassigned {}
set clock_extra [dict create]
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set master_name [$master getName]
  if { [$master isBlock] } {
    incr macros
    continue
  }
  set label [expr {[dict exists $branch $name] ? [dict get $branch $name] : ""}]
  set line ""
  if { [regexp $gate_pattern $master_name] } {
    set line {rest gates}
  } elseif { [string match sg13g2_dlygate* $master_name] } {
    set line {rest delay}
  } elseif { [string match clock_balance_* $name] && $label ne "" } {
    # Buffers that the flow put at a clock port or a root multiplexer
    # output are root buffers, not leaf balance, and count with their tree
    set input [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$input getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [[$iterm getInst] getName]
      }
    }
    if { [llength [$input getBTerms]] > 0 || [dict exists $roots $driver] } {
      set line [list [dict get $branch_line $label] tree]
    } else {
      set line {rest balance}
    }
  } elseif { [$master getType] ne "CORE" } {
    set line {rest physical}
  } elseif { [string match sg13g2_tie* $master_name] } {
    # The power analysis gives a tie output the default input activity
    # (toggling, half the time high), so ties are kept apart from the logic
    set line {rest tie}
  } elseif { [regexp $register_pattern $master_name] } {
    if { $label ne "" } {
      set line [list [dict get $branch_line $label] registers]
    }
  } elseif { $label ne "" } {
    set line [list [dict get $branch_line $label] tree]
  } elseif { [lsort -unique [lmap endpoint [endpoint_branches $inst] {
                 expr {[dict exists $branch_line $endpoint] ? [dict get $branch_line $endpoint] : $endpoint}
               }]] eq "sample" } {
    set line {sample logic}
  } else {
    set line {rest logic}
  }
  if { $line eq "" } {
    lappend unassigned $name
    continue
  }
  if { [lindex $line 0] eq "rest" && [lindex $line 1] in {tree registers} } {
    set line {rest stopped}
  }
  # The trunk below the core root also clocks the wake and free gates. It is
  # counted whole in the feed, since the partitions alone keep it running.
  if { $line eq {feed tree} } {
    set line [list feed [expr {[dict exists $to_partition $name] ? "path" : "shared"}]]
  }
  if { [lindex $line 1] in {balance delay} && $label ne "" } {
    dict set clock_extra $name $label
  }
  dict set assigned $name $line
}
foreach name [lrange $unassigned 0 49] {
  puts "UNASSIGNED $name"
}
if { [llength $unassigned] > 0 } {
  fail "no line for [llength $unassigned] instances, such as a register that no clock port reaches"
}
set counts [dict create]
dict for {name line} $assigned {
  dict incr counts [lindex $line 0]
}
puts "idle_breakdown traced [dict size $assigned] standard cells of $database, $macros macros left out"
puts [format "%-52s %9s" line instances]
dict for {key entry} $lines {
  puts [format "%-52s %9d" [lindex $entry 0] [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]]
}
if { $step eq "trace" } {
  puts "idle_breakdown: traced"
  exit 0
}

# Same power setup as scripts/idle_power.tcl: typical corner, the
# platform's Liberty, the SRAM and partition views, and the routed
# parasitics where the database has them
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
read_liberty $flow_home/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [$master getName] ni $macro_masters } {
    lappend macro_masters [$master getName]
  }
}
foreach master $macro_masters {
  if { $master eq "prp_corr" } {
    set view $::env(PARTITION_VIEWS)/prp_corr_typ.lib
  } else {
    set view $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
  }
  if { ![file exists $view] } {
    fail "missing timing view $view"
  }
  read_liberty $view
}
set tree_buffers [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clkbuf_*]]
set ::clock_tree_built [expr {$tree_buffers > 0}]
read_sdc $::env(POWER_SDC)
set spef [file rootname $database].spef
if { [file exists $spef] } {
  read_spef $spef
  set parasitics "extracted, $spef"
} else {
  set ::wire_rc_corner typ
  source [file dirname [info script]]/../flow/wire_rc.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Standard-cell power as report_power gives it: sequential, combinational
# and clock groups of design_power
proc cell_power {} {
  set figures [sta::design_power [sta::cmd_scene]]
  if { [llength $figures] != 24 } {
    fail "design_power gave [llength $figures] figures, not 24"
  }
  set total 0.0
  foreach group {1 2 3} {
    set total [expr {$total + [lindex $figures [expr {4 * $group + 3}]]}]
  }
  return $total
}

# A SAIF that misses a register output is not this database's
proc read_activity { saif } {
  read_saif -scope level $saif
  set missing 0
  foreach pin [all_registers -output_pins] {
    if { [get_property [get_cells -of_objects $pin] ref_name] in $::macro_masters } {
      continue
    }
    if { [lindex [get_property $pin activity] 2] ne "saif" } {
      incr missing
    }
  }
  if { $missing > 0 } {
    fail "$missing register outputs without activity from $saif"
  }

  # Tie outputs are constants, as in scripts/idle_power.tcl
  foreach {pattern duty} {sg13g2_tiehi 1 sg13g2_tielo 0} {
    set ties [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $pattern" *] -filter "direction == output"]
    if { [llength $ties] > 0 } {
      set_power_activity -pins $ties -activity 0 -duty $duty
    }
  }
}

# Idle power by line
read_activity $::env(POWER_IDLE_SAIF)
report_power
set idle_total [cell_power]
if { $idle_total <= 0.0 } {
  fail "no idle power from report_power"
}
set scene [sta::cmd_scene]
set power [dict create]
set extra_power [dict create]
set kinds [dict create]
set leakage 0.0
dict for {name line} $assigned {
  set instance [sta::find_instance $name]
  if { $instance eq "NULL" || $instance eq "" } {
    fail "no timing instance $name"
  }
  lassign [sta::instance_power $instance $scene] internal switching leaked
  set dynamic [expr {$internal + $switching}]
  set leakage [expr {$leakage + $leaked}]
  dict set power $line [expr {([dict exists $power $line] ? [dict get $power $line] : 0.0) + $dynamic}]
  dict incr counts $line
  if { [dict exists $clock_extra $name] } {
    set key [list [lindex $line 1] [dict get $clock_extra $name]]
    dict set extra_power $key [expr {([dict exists $extra_power $key] ? [dict get $extra_power $key] : 0.0) + $dynamic}]
    dict incr counts $key
  }
  set key [list [lindex $line 0] [[[$block findInst $name] getMaster] getName]]
  dict set kinds $key [expr {([dict exists $kinds $key] ? [dict get $kinds $key] : 0.0) + $dynamic}]
  dict incr counts $key
}
dict set power {rest leakage} $leakage
dict set counts {rest leakage} 0

# Full load for the share
read_activity $::env(POWER_WORKLOAD_SAIF)
set full_total [cell_power]
if { $full_total <= 0.0 } {
  fail "no full-load power from report_power"
}

proc figure { dictionary key } {
  return [expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : 0.0}]
}
proc count { key } {
  return [expr {[dict exists $::counts $key] ? [dict get $::counts $key] : 0}]
}

puts ""
puts "idle_breakdown prp on $database"
puts "activity [file normalize $::env(POWER_IDLE_SAIF)], typical corner, parasitics $parasitics"
puts [format "%-52s %9s %11s %9s" line instances measured_mW budget_mW]
# The balance and delay cells of each line's running branches, which the
# cell census put on the last line
set moved_count [dict create]
set moved_power [dict create]
set moved_total_count 0
set moved_total 0.0
dict for {key entry} $lines {
  dict set moved_count $key 0
  dict set moved_power $key 0.0
  if { $key eq "rest" } {
    continue
  }
  dict for {label target} $branch_line {
    if { $target ne $key } {
      continue
    }
    foreach kind {balance delay} {
      dict incr moved_count $key [count [list $kind $label]]
      dict set moved_power $key [expr {[dict get $moved_power $key] + [figure $extra_power [list $kind $label]]}]
    }
  }
  incr moved_total_count [dict get $moved_count $key]
  set moved_total [expr {$moved_total + [dict get $moved_power $key]}]
}
dict set moved_count rest [expr {-$moved_total_count}]
dict set moved_power rest [expr {-$moved_total}]

set sum 0.0
set budget_total 0.0
dict for {key entry} $lines {
  lassign $entry title budget
  set line_power [dict get $moved_power $key]
  foreach subline [dict get $sublines $key] {
    set line_power [expr {$line_power + [figure $power [list $key $subline]]}]
  }
  set sum [expr {$sum + $line_power}]
  set budget_total [expr {$budget_total + $budget}]
  set over [expr {$line_power * 1e3 > $budget ? "  over" : ""}]
  puts [format "%-52s %9d %11.4f %9.2f%s" $title [expr {[count $key] + [dict get $moved_count $key]}] \
    [expr {$line_power * 1e3}] $budget $over]
  foreach subline [dict get $sublines $key] {
    puts [format "  %-50s %9d %11.4f" [dict get $subline_names $subline] [count [list $key $subline]] \
      [expr {[figure $power [list $key $subline]] * 1e3}]]
  }
  set moved_title [expr {$key eq "rest" ? "less the balance and delay cells of running branches" \
                           : "balance and delay cells of this line's branches"}]
  puts [format "  %-50s %9d %11.4f" $moved_title [dict get $moved_count $key] [expr {[dict get $moved_power $key] * 1e3}]]
}
set difference [expr {100.0 * abs($sum - $idle_total) / $idle_total}]
puts [format "%-52s %9d %11.4f %9.2f" total [dict size $assigned] [expr {$sum * 1e3}] $budget_total]
puts [format "full load %.4f mW, idle %.1f%% of it, budget %.1f%%" [expr {$full_total * 1e3}] \
  [expr {100.0 * $sum / $full_total}] [expr {100.0 * $budget_total * 1e-3 / $full_total}]]
puts [format "report_power standard cells %.4f mW, lines differ by %.3f%%" [expr {$idle_total * 1e3}] $difference]

# Largest kinds of cell on each line
puts ""
puts [format "%-10s %-24s %9s %11s" line master instances measured_mW]
dict for {key entry} $lines {
  set ranked {}
  dict for {kind value} $kinds {
    if { [lindex $kind 0] eq $key } {
      lappend ranked [list [lindex $kind 1] $value [count $kind]]
    }
  }
  foreach item [lrange [lsort -real -decreasing -index 1 $ranked] 0 4] {
    lassign $item master value number
    puts [format "%-10s %-24s %9d %11.4f" $key $master $number [expr {$value * 1e3}]]
  }
}

# Balance and delay cells of the clock network by branch
puts ""
puts [format "%-12s %-8s %9s %11s %9s %11s" branch clock balance mW delay mW]
foreach {label state} {sample free sample_gated gated feed free core_free free core_wake gated core_gated gated
                       host_free free host_wake gated host_gated gated scan scan} {
  set balance [list balance $label]
  set delay [list delay $label]
  if { [count $balance] + [count $delay] == 0 } {
    continue
  }
  puts [format "%-12s %-8s %9d %11.4f %9d %11.4f" $label $state [count $balance] \
    [expr {[figure $extra_power $balance] * 1e3}] [count $delay] [expr {[figure $extra_power $delay] * 1e3}]]
}

if { $difference > 0.5 } {
  fail [format "lines sum to %.4f mW against %.4f mW from report_power" [expr {$sum * 1e3}] [expr {$idle_total * 1e3}]]
}
puts "idle_breakdown: passed"
