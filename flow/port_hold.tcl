# Extra hold margin at the registers that capture input ports

# Input budgets count from the mean clock arrival at the registers. Once
# routed, the partition's tree spread from 0.30 to 0.56 ns, its mean moved
# away from the late front-end registers, and inputs then missed hold by up
# to 0.15 ns at the fast corner. The flow therefore repairs the port
# registers with 0.2 ns more hold uncertainty than the SDC gives. This stays
# in the flow's constraints only.
proc port_hold_margin { extra } {
  set block [ord::get_db_block]
  set nets {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] eq "INPUT" && [$bterm getSigType] eq "SIGNAL"
         && ![regexp {^(clk_|rst_|scan_en|scan_mode)} [$bterm getName]] && [$bterm getNet] ne "NULL" } {
      lappend nets [$bterm getNet]
    }
  }

  # Registers reached through at most eight gates
  set registers [dict create]
  set seen [dict create]
  for { set level 0 } { $level < 8 && [llength $nets] > 0 } { incr level } {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [dict exists $seen [$inst getName]] || [[$inst getMaster] isBlock] } {
          continue
        }
        dict set seen [$inst getName] 1
        if { [[$inst getMaster] isSequential] } {
          if { [$inst findITerm CLK] ne "NULL" } {
            dict set registers [$inst getName] 1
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

  set clock_pins {}
  foreach name [dict keys $registers] {
    lappend clock_pins [get_pins $name/CLK]
  }
  set_clock_uncertainty -hold [expr {0.05 + $extra}] $clock_pins
  utl::info FLW 912 "Hold margin of $extra ns more at [llength $clock_pins] port registers"
}
