# SRAM clock pins on the leaves of their output registers

# The tree builder gives the SRAMs a branch of their own, balanced to the
# registers, and OCV then counts that whole branch against the read path. Each
# SRAM clock pin therefore moves onto the leaf that clocks most of its output
# registers, so that it shares their whole path but the last buffer, and the
# branch left without a load is removed. Where that leaf is full (the fanout
# limit is 8), a copy of its buffer on the same parent net drives the SRAM
# alone. Hung one buffer higher instead, the pin arrived 0.11 ns before the
# earliest register once routed, which set the partition view's shortest
# clock path.
proc output_register_leaves { ram port depth } {
  set leaves [dict create]
  set nets {}
  foreach iterm [$ram getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [string match ${port}_* [[$iterm getMTerm] getName]] } {
      lappend nets [$iterm getNet]
    }
  }
  set seen [dict create]
  for { set level 0 } { $level < $depth && [llength $nets] > 0 } { incr level } {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if { ![$load isInputSignal] } {
          continue
        }
        set inst [$load getInst]
        if { [dict exists $seen [$inst getName]] } {
          continue
        }
        dict set seen [$inst getName] 1
        set master [$inst getMaster]
        if { [$master isBlock] } {
          continue
        }
        if { [$master isSequential] } {
          set clock [$inst findITerm CLK]
          if { $clock ne "NULL" && [$clock getNet] ne "NULL" } {
            dict incr leaves [[$clock getNet] getName]
          }
          continue
        }
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $leaves
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc load_count { net } {
  return [expr {[llength [$net getITerms]] - ([net_driver $net] ne "NULL")}]
}

proc remove_dead_branch { net } {
  while { $net ne "NULL" && [load_count $net] == 0 && [llength [$net getBTerms]] == 0 } {
    set driver [net_driver $net]
    odb::dbNet_destroy $net
    if { $driver eq "NULL" } {
      return
    }
    set inst [$driver getInst]
    if { ![string match clkbuf* [$inst getName]] && ![string match clkload* [$inst getName]] } {
      return
    }
    set net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
  }
}

proc hang_sram_clocks { clock_pins } {
  set block [ord::get_db_block]
  foreach ram [$block getInsts] {
    set master [[$ram getMaster] getName]
    if { ![dict exists $clock_pins $master] } {
      continue
    }
    set pin [dict get $clock_pins $master]
    set leaves [output_register_leaves $ram [lindex [split $pin _] 0] 4]
    if { [dict size $leaves] == 0 } {
      utl::warn FLW 904 "[$ram getName]: no output registers found, clock left on its own branch"
      continue
    }
    set target "NULL"
    set leaf ""
    foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $leaves] {
      set net [$block findNet $name]
      if { $leaf eq "" } {
        set leaf $name
      }
      if { [load_count $net] < 8 } {
        set target $net
        set leaf $name
        break
      }
    }
    set clock [$ram findITerm $pin]
    if { $target eq "NULL" } {
      set buffer [[net_driver [$block findNet $leaf]] getInst]
      set parent [[$buffer findITerm A] getNet]
      if { [load_count $parent] < 8 } {
        set copy [odb::dbInst_create $block [$buffer getMaster] [$ram getName]_clock_buffer]
        set target [odb::dbNet_create $block [$ram getName]_clock]
        $target setSigType CLOCK
        [$copy findITerm A] connect $parent
        [$copy findITerm X] connect $target
        set box [$clock getBBox]
        $copy setLocation [$box xMin] [$box yMin]
        $copy setPlacementStatus PLACED
      }
    }
    if { $target eq "NULL" } {
      utl::warn FLW 905 "[$ram getName]: leaf $leaf and the net above it are full, clock left on its own branch"
      continue
    }
    set old [$clock getNet]
    $clock disconnect
    $clock connect $target
    remove_dead_branch $old
    utl::info FLW 906 "[$ram getName]: $pin on [$target getName], next to [dict get $leaves $leaf] output registers on $leaf"
  }
}
