# Floorplan and scan targets of a placed level, run in the flow's environment:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/LEVEL/config.mk RUN_SCRIPT=scripts/check_floorplan.tcl run
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_place"}]
load_design $stage.odb $stage.sdc

set block [ord::get_db_block]
set level $::env(DESIGN_NAME)
set passed 0
set failed 0

proc result { ok name detail } {
  if { $ok } {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc um { value } {
  return [ord::dbu_to_microns $value]
}

proc box_um { box } {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc near { a b { tolerance 0.01 } } {
  return [expr {abs($a - $b) <= $tolerance}]
}

# Targets of the plan
set utilization_target [dict get {prp_corr 52.0 prp 50.0} $level]
# The outline is fixed at RTL freeze on a 0.48 by 3.78 um grid, which alone
# moves utilization by under half a point, and later RTL edits of a few
# percent of cell area by about one more. Placement then adds port and repair
# buffers and one tie cell a constant SRAM pin, some 5 to 10% of cell area,
# which is at most 6 points when cells fill half of the area.
set utilization_below 2.0
set utilization_above 6.0
set halo_target 20.0
set channel_limit 40.0
set routing_layer_target Metal5

set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_x1 die_y1 die_x2 die_y2
lassign $core core_x1 core_y1 core_x2 core_y2
set centre_x [expr {($die_x1 + $die_x2) / 2}]

# Instances by kind
set macros {}
set partitions {}
set srams {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "BLOCK" } {
    lappend macros $inst
    if { [$master getName] eq "prp_corr" } {
      lappend partitions $inst
    } else {
      lappend srams $inst
    }
  } elseif { [string match CORE* [$master getType]] } {
    lappend cells $inst
  }
}

proc area_of { insts } {
  set area 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set area [expr {$area + [um [$box getDX]] * [um [$box getDY]]}]
  }
  return $area
}

proc by_name { insts } {
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
}

proc masters_of { insts master } {
  set found {}
  foreach inst $insts {
    if { [[$inst getMaster] getName] eq $master } {
      lappend found $inst
    }
  }
  return [by_name $found]
}

# Utilization
set contents [expr {[area_of $cells] + [area_of $srams]}]
if { $level eq "prp_corr" } {
  set room [expr {($die_x2 - $die_x1) * ($die_y2 - $die_y1)}]
  set basis "cells and SRAMs over the footprint"
} else {
  set room [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1) - [area_of $partitions]}]
  set basis "own cells and SRAMs over the core less the partitions"
}
set utilization [expr {100.0 * $contents / $room}]
result [expr {$utilization >= $utilization_target - $utilization_below && $utilization <= $utilization_target + $utilization_above}] \
  utilization [format "%.1f%% (%s), target %.0f%% -%.0f/+%.0f" $utilization $basis $utilization_target $utilization_below $utilization_above]

# Routing layers
result [expr {$::env(MAX_ROUTING_LAYER) eq $routing_layer_target}] routing_layers \
  "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), plan $routing_layer_target"
set top_level [[[ord::get_db_tech] findLayer $routing_layer_target] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ne "SIGNAL" } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > $top_level } {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
result [expr {[llength $high_pins] == 0}] pin_layers "signal pins above $routing_layer_target: [llength $high_pins] [lrange $high_pins 0 4]"

# Keep-outs: no cell within a halo of any macro, and the flow's halo as planned
result [expr {$::env(MACRO_HALO) >= $halo_target}] halo_setting "MACRO_HALO is $::env(MACRO_HALO) um, plan $halo_target um"
set intruders {}
foreach macro $macros {
  lassign [box_um [$macro getBBox]] x1 y1 x2 y2
  set x1 [expr {$x1 - $halo_target + 0.01}]
  set y1 [expr {$y1 - $halo_target + 0.01}]
  set x2 [expr {$x2 + $halo_target - 0.01}]
  set y2 [expr {$y2 + $halo_target - 0.01}]
  foreach cell $cells {
    lassign [box_um [$cell getBBox]] a1 b1 a2 b2
    if { $a1 < $x2 && $x1 < $a2 && $b1 < $y2 && $y1 < $b2 } {
      lappend intruders "[$cell getName] near [$macro getName]"
    }
  }
}
result [expr {[llength $intruders] == 0}] keep_outs "cells within $halo_target um of a macro: [llength $intruders] [lrange $intruders 0 2]"

# Pins: every signal pin on its planned edge and span
proc pin_places { pattern } {
  set places {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getSigType] ne "SIGNAL" || ![string match $pattern [$bterm getName]] } {
      continue
    }
    foreach bpin [$bterm getBPins] {
      lassign [box_um [$bpin getBBox]] x1 y1 x2 y2
      lappend places [list [$bterm getName] [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] $x1 $y1 $x2 $y2]
    }
  }
  return $places
}

proc check_pins { name pattern edge low high } {
  set places [pin_places $pattern]
  set wrong {}
  foreach place $places {
    lassign $place pin x y x1 y1 x2 y2
    switch $edge {
      south { set ok [expr {[near $y1 $::die_y1] && $x >= $low && $x <= $high}] }
      north { set ok [expr {[near $y2 $::die_y2] && $x >= $low && $x <= $high}] }
      west { set ok [expr {[near $x1 $::die_x1] && $y >= $low && $y <= $high}] }
      east { set ok [expr {[near $x2 $::die_x2] && $y >= $low && $y <= $high}] }
    }
    if { !$ok } {
      lappend wrong $pin
    }
  }
  result [expr {[llength $places] > 0 && [llength $wrong] == 0}] pins_$name \
    [format "%d pins of %s on the %s edge within %.1f to %.1f um, %d elsewhere %s" \
      [llength $places] $pattern $edge $low $high [llength $wrong] [lrange $wrong 0 4]]
}

if { $level eq "prp_corr" } {
  # SRAM column at the east end, first SRAM north with pins south, second south and mirrored
  set rams [masters_of $srams RM_IHPSG13_1P_512x64_c2_bm_bist]
  result [expr {[llength $rams] == 2}] sram_count "[llength $rams] profile SRAMs"
  if { [llength $rams] == 2 } {
    lassign $rams north_ram south_ram
    lassign [box_um [$north_ram getBBox]] nx1 ny1 nx2 ny2
    lassign [box_um [$south_ram getBBox]] sx1 sy1 sx2 sy2
    result [expr {[$north_ram getOrient] eq "R0" && [near $ny2 $core_y2 0.5] && $nx2 > $core_x2 - $halo_target}] \
      orientation_[$north_ram getName] "[$north_ram getOrient] at ($nx1, $ny1), plan R0 at the north-east corner, pins south"
    result [expr {[$south_ram getOrient] eq "MX" && [near $sy1 $core_y1 0.5] && $sx2 > $core_x2 - $halo_target}] \
      orientation_[$south_ram getName] "[$south_ram getOrient] at ($sx1, $sy1), plan MX at the south-east corner, pins north"
    set logic_east [expr {min($nx1, $sx1) - $halo_target}]
  } else {
    set logic_east $core_x2
  }

  # Pins on the south edge of the logic part, within its west fifth
  set west_end [expr {$core_x1 + ($logic_east - $core_x1) / 5}]
  check_pins all * south $die_x1 $west_end
} else {
  # Partitions: u_corr0 R0 north-east, u_corr1 MY north-west, u_corr2 R180
  # south-west, u_corr3 MX south-east
  set plan {0 {R0 east north} 1 {MY west north} 2 {R180 west south} 3 {MX east south}}
  set upper_bottom $core_y2
  set lower_top $core_y1
  foreach partition $partitions {
    regexp {(\d+)$} [$partition getName] -> index
    lassign [dict get $plan $index] orientation side row
    lassign [box_um [$partition getBBox]] x1 y1 x2 y2
    set ok [expr {[$partition getOrient] eq $orientation}]
    if { $side eq "east" } {
      set ok [expr {$ok && $x1 > $centre_x}]
    } else {
      set ok [expr {$ok && $x2 < $centre_x}]
    }
    if { $row eq "north" } {
      set ok [expr {$ok && $y1 > ($die_y1 + $die_y2) / 2}]
      set upper_bottom [expr {min($upper_bottom, $y1)}]
    } else {
      set ok [expr {$ok && $y2 < ($die_y1 + $die_y2) / 2}]
      set lower_top [expr {max($lower_top, $y2)}]
    }
    result $ok orientation_[$partition getName] "[$partition getOrient] at ($x1, $y1), plan $orientation $row-$side"
  }
  result [expr {[llength $partitions] == 4}] partition_count "[llength $partitions] partitions"
  set ::band_bottom $lower_top
  set ::band_top $upper_bottom
  result [expr {$band_top - $band_bottom > 0}] band [format "band from %.2f to %.2f um (%.2f um)" $band_bottom $band_top [expr {$band_top - $band_bottom}]]

  # Die at 3:2
  set aspect [expr {($die_x2 - $die_x1) / ($die_y2 - $die_y1)}]
  result [expr {abs($aspect - 1.5) <= 0.005}] aspect [format "die %.2f by %.2f um, %.4f" [expr {$die_x2 - $die_x1}] [expr {$die_y2 - $die_y1}] $aspect]

  # Channels between partitions side by side
  set channels {}
  foreach a $partitions {
    foreach b $partitions {
      lassign [box_um [$a getBBox]] ax1 ay1 ax2 ay2
      lassign [box_um [$b getBBox]] bx1 by1 bx2 by2
      if { $ax2 <= $bx1 && $ay1 < $by2 && $by1 < $ay2 } {
        lappend channels [expr {$bx1 - $ax2}]
      }
    }
  }
  set widest [expr {[llength $channels] ? [tcl::mathfunc::max {*}$channels] : 0}]
  result [expr {[llength $channels] == 2 && $widest <= $channel_limit}] channels \
    [format "%d channels between partitions, widest %.2f um, limit %.0f um" [llength $channels] $widest $channel_limit]

  # Partition pins face the band next to the centre line
  foreach partition $partitions {
    set far {}
    foreach iterm [$partition getITerms] {
      if { [[$iterm getMTerm] getSigType] ne "SIGNAL" } {
        continue
      }
      lassign [box_um [$iterm getBBox]] x1 y1 x2 y2
      set on_band [expr {[near $y1 $band_top 1.0] || [near $y2 $band_bottom 1.0]}]
      if { !$on_band || abs(($x1 + $x2) / 2 - $centre_x) > 200 } {
        lappend far [[$iterm getMTerm] getName]
      }
    }
    result [expr {[llength $far] == 0}] partition_pins_[$partition getName] \
      "pins off the band edge or over 200 um from the centre line: [llength $far] [lrange $far 0 3]"
  }

  # Band SRAMs: capture at the west end, one on each side with its pins
  # facing the band, references on the south side east of centre with pins
  # north, peer state on the north side at the east end with pins south
  set capture_sides {}
  foreach {master orientations half} {
    RM_IHPSG13_2P_512x32_c2_bm_bist {R0 MX} west
    RM_IHPSG13_1P_512x32_c2_bm_bist {MX} east
    RM_IHPSG13_1P_64x64_c2_bm_bist {R0} east
  } {
    foreach sram [masters_of $srams $master] {
      lassign [box_um [$sram getBBox]] x1 y1 x2 y2
      set orientation [$sram getOrient]
      # R0 puts the pins on the south edge, so the SRAM sits on the north side
      set ok [expr {[lsearch $orientations $orientation] >= 0}]
      if { $orientation eq "R0" } {
        set ok [expr {$ok && [near $y2 $band_top 0.5]}]
        set side north
      } else {
        set ok [expr {$ok && [near $y1 $band_bottom 0.5]}]
        set side south
      }
      if { $half eq "west" } {
        set ok [expr {$ok && $x2 < $centre_x}]
        lappend capture_sides $side
      } else {
        set ok [expr {$ok && $x1 > $centre_x}]
      }
      result $ok orientation_[$sram getName] "$orientation at ($x1, $y1) on the band's $side side, plan [join $orientations { or }] $half of centre"
    }
  }
  result [expr {[lsort $capture_sides] eq {north south}}] capture_sides \
    "capture SRAMs on the band's sides: [lsort $capture_sides], plan one north and one south"

  # No SRAM within a halo of a partition's pin row along the band edge, where
  # the pins' nets must leave the row
  set blocked {}
  foreach partition $partitions {
    set xs {}
    set row_y {}
    foreach iterm [$partition getITerms] {
      if { [[$iterm getMTerm] getSigType] ne "SIGNAL" } {
        continue
      }
      lassign [box_um [$iterm getBBox]] x1 y1 x2 y2
      lappend xs $x1 $x2
      set row_y [expr {($y1 + $y2) / 2}]
    }
    set pin_x1 [tcl::mathfunc::min {*}$xs]
    set pin_x2 [tcl::mathfunc::max {*}$xs]
    foreach sram $srams {
      lassign [box_um [$sram getBBox]] x1 y1 x2 y2
      set beside [expr {abs($row_y - $y1) < $halo_target + 1.0 || abs($row_y - $y2) < $halo_target + 1.0}]
      if { $beside && $x1 < $pin_x2 + $halo_target && $x2 > $pin_x1 - $halo_target } {
        lappend blocked "[$sram getName] under [$partition getName]"
      }
    }
  }
  result [expr {[llength $blocked] == 0}] pin_rows_clear \
    "SRAMs within $halo_target um of a partition's pin row: [llength $blocked] [lrange $blocked 0 3]"

  # Top pins
  set channel_x1 [expr {$centre_x - $channel_limit / 2}]
  set channel_x2 [expr {$centre_x + $channel_limit / 2}]
  check_pins front_end fe_* west $band_bottom $band_top
  check_pins sample_clock *_smp* west $band_bottom $band_top
  check_pins host host_* east $band_bottom $band_top
  check_pins host_clock *_host* east $band_bottom $band_top
  check_pins core_clock *_core* north $channel_x1 $channel_x2
  check_pins scan scan_* south $channel_x1 $channel_x2
  check_pins scan_clock clk_scan south $channel_x1 $channel_x2
}

# Pin plan, run again on the loaded design with each place_pin call logged.
# A second place_pin on a pin only moves it, so the database alone cannot show
# that a pin was placed twice.
proc signal_pin_boxes {} {
  set boxes {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getSigType] ne "SIGNAL" } {
      continue
    }
    set shapes {}
    foreach bpin [$bterm getBPins] {
      lappend shapes [box_um [$bpin getBBox]]
    }
    dict set boxes [$bterm getName] $shapes
  }
  return $boxes
}

proc run_pin_plan { file } {
  source $file
}

set built_pins [signal_pin_boxes]
set pin_calls {}
rename place_pin place_pin_unlogged
proc place_pin { args } {
  set name_index [lsearch -exact $args -pin_name]
  set location_index [lsearch -exact $args -location]
  if { $name_index < 0 || $location_index < 0 } {
    error "place_pin without -pin_name or -location: $args"
  }
  lappend ::pin_calls [list [lindex $args $name_index+1] [lindex $args $location_index+1]]
  place_pin_unlogged {*}$args
}
set plan_file $::env(FOOTPRINT_TCL)
set plan_error ""
if { [catch { run_pin_plan $plan_file } message] } {
  set plan_error ", stopped on: $message"
}
rename place_pin {}
rename place_pin_unlogged place_pin
set planned_pins [signal_pin_boxes]
result [expr {$plan_error eq "" && [llength $pin_calls] > 0}] pin_plan \
  "$plan_file made [llength $pin_calls] place_pin calls$plan_error"

set calls_per_pin {}
foreach call $pin_calls {
  dict incr calls_per_pin [lindex $call 0]
}
set repeated {}
dict for {name count} $calls_per_pin {
  if { $count > 1 } {
    lappend repeated "$name ($count times)"
  }
}
set unplaced {}
foreach name [dict keys $built_pins] {
  if { ![dict exists $calls_per_pin $name] } {
    lappend unplaced $name
  }
}
result [expr {[llength $pin_calls] > 0 && [llength $repeated] == 0 && [llength $unplaced] == 0}] pins_placed_once \
  "[dict size $built_pins] signal pins, placed more than once: [llength $repeated] [lrange $repeated 0 3], never placed: [llength $unplaced] [lrange $unplaced 0 3]"

set moved {}
dict for {name shapes} $built_pins {
  if { ![dict exists $planned_pins $name] || [dict get $planned_pins $name] ne $shapes } {
    lappend moved $name
  }
}
result [expr {[llength $moved] == 0}] pins_as_planned \
  "pins of the database away from where the plan puts them: [llength $moved] [lrange $moved 0 4]"

# A row of the partition's plan is a run of calls one pin track apart, with
# four empty tracks to the next row, and once the plan has run every track of
# a row must hold exactly one pin. A pin placed again further on leaves its
# first track empty.
if { $level eq "prp_corr" } {
  set track_pitch 0.96
  set row_gap 4
  set first_track_x [expr {[llength $pin_calls] > 0 ? [lindex $pin_calls 0 1 0] : 0.0}]
  proc track_of { x } {
    set track [expr {round(($x - $::first_track_x) / $::track_pitch)}]
    if { ![near $x [expr {$::first_track_x + $track * $::track_pitch}]] } {
      return ""
    }
    return $track
  }

  set off_grid {}
  set pins_on_track {}
  dict for {name shapes} $planned_pins {
    foreach shape $shapes {
      lassign $shape x1 y1 x2 y2
      set track [track_of [expr {($x1 + $x2) / 2}]]
      if { $track eq "" } {
        lappend off_grid $name
      } else {
        dict lappend pins_on_track $track $name
      }
    }
  }

  set rows 0
  set previous ""
  set empty {}
  set shared {}
  set wrong_gaps {}
  foreach call $pin_calls {
    lassign $call name location
    set track [track_of [lindex $location 0]]
    if { $track eq "" } {
      lappend off_grid "$name (call)"
      continue
    }
    set x [format %.2f [expr {$first_track_x + $track * $track_pitch}]]
    if { $previous eq "" || $track != $previous + 1 } {
      incr rows
      if { $previous ne "" && $track != $previous + $row_gap + 1 } {
        lappend wrong_gaps "$x ($name after a gap of [expr {$track - $previous - 1}])"
      }
    }
    set previous $track
    set here [expr {[dict exists $pins_on_track $track] ? [dict get $pins_on_track $track] : {}}]
    if { [llength $here] == 0 } {
      lappend empty "$x ($name)"
    } elseif { [llength $here] > 1 } {
      lappend shared "$x ([join $here {, }])"
    }
  }
  result [expr {$rows > 0 && [llength $off_grid] == 0 && [llength $wrong_gaps] == 0 && [llength $empty] == 0 && [llength $shared] == 0}] pin_tracks \
    "$rows rows on $track_pitch um tracks, empty tracks: [llength $empty] [lrange $empty 0 3], tracks with more than one pin: [llength $shared] [lrange $shared 0 3], rows not $row_gap tracks apart: [llength $wrong_gaps] [lrange $wrong_gaps 0 3], off the tracks: [llength $off_grid] [lrange $off_grid 0 3]"
}

# Scan: every flop a scan flop
set plain {}
set scan_flops {}
foreach cell $cells {
  set master [[$cell getMaster] getName]
  if { [string match sg13g2_sdf* $master] } {
    lappend scan_flops $cell
  } elseif { [string match sg13g2_df* $master] } {
    lappend plain [$cell getName]
  }
}
result [expr {[llength $plain] == 0}] scan_flops "[llength $scan_flops] scan flops, [llength $plain] plain flops [lrange $plain 0 3]"

# Chains, once stitched: each scan_in port leads flop by flop (SCD to Q) to
# the scan_out port of the same index
proc scan_pin { inst name } {
  return [$inst findITerm $name]
}
# The next chain element behind a net: the nearest scan data pin, partition
# scan input or scan_out port, searched breadth first through the cells that
# repair, hold fixing and stitching put on a chain (buffers, delay cells,
# inverters, lockup latches and the scan_mode gates at the chain ends)
proc next_chain_element { start } {
  set frontier [list $start]
  set seen [dict create [$start getName] 1]
  for { set depth 0 } { $depth < 8 && [llength $frontier] > 0 } { incr depth } {
    set further {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if { $pin eq "SCD" } {
          return [list flop [[$inst findITerm Q] getNet]]
        }
        if { $master eq "prp_corr" && [regexp {^scan_in\[(\d+)\]$} $pin -> inner] } {
          return [list block [[$inst findITerm "scan_out\[$inner\]"] getNet]]
        }
      }
      foreach bterm [$net getBTerms] {
        if { [regexp {^scan_out\[\d+\]$} [$bterm getName]] } {
          return [list end [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if { ![regexp {^sg13g2_(buf|inv|dlygate|dllrq|and2|nand2)_} $master] } {
          continue
        }
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            set next [$output getNet]
            if { ![dict exists $seen [$next getName]] } {
              dict set seen [$next getName] 1
              lappend further $next
            }
          }
        }
      }
    }
    set frontier $further
  }
  return [list end ""]
}

set stitched 0
foreach flop $scan_flops {
  if { [[scan_pin $flop SCD] getNet] ne "NULL" } {
    incr stitched
  }
}
set stitching [expr {[info exists ::env(SCAN_STITCH_TCL)] && $::env(SCAN_STITCH_TCL) ne ""}]
if { $stitched == 0 && !$stitching } {
  puts "NOTE chains: not stitched yet, and the flow has no SCAN_STITCH_TCL"
} else {
  set chain_limit [expr {$level eq "prp" ? 700 : 1000000}]
  set visited 0
  set broken {}
  set longest 0
  set chains 0
  foreach bterm [$block getBTerms] {
    if { ![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] } {
      continue
    }
    incr chains
    set net [$bterm getNet]
    set length 0
    set steps 0
    set end ""
    while { $net ne "NULL" && $steps < 4 * [llength $scan_flops] + 100 } {
      incr steps
      set found [next_chain_element $net]
      set kind [lindex $found 0]
      if { $kind eq "flop" } {
        incr length
        set net [lindex $found 1]
      } elseif { $kind eq "block" } {
        set net [lindex $found 1]
      } else {
        set end [lindex $found 1]
        break
      }
    }
    incr visited $length
    set longest [expr {max($longest, $length)}]
    if { $end ne "scan_out\[$index\]" } {
      lappend broken "scan_in\[$index\] ends at '$end' after $length flops"
    }
  }
  result [expr {[llength $broken] == 0 && $chains > 0}] chains "$chains chains, [llength $broken] broken [lrange $broken 0 2]"
  result [expr {$visited == [llength $scan_flops]}] chain_coverage "$visited of [llength $scan_flops] scan flops on a chain"
  result [expr {$longest <= $chain_limit}] chain_length "longest chain $longest flops, limit $chain_limit"
}

puts "check_floorplan $level: $passed passed, $failed failed"
if { $failed > 0 } {
  exit 1
}
