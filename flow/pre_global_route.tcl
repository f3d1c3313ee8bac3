# Antenna diodes at the inputs of the level and of its hard macros, and output
# buffers at the edge of each hardened partition

# check_antennas sees of a macro only what its LEF states. An SRAM's LEF gives
# the gate area of each input and its Metal2 pin, but none of the macro's own
# wire on the other layers, which can take up to 41% of the ratio's limit;
# OpenROAD's abstract of a hardened partition has no antenna values at all,
# and the wire that will reach a level's own input ports from outside is not
# known here. The kit's rule counts a driver or diode only from the metal that
# joins it, so the GDS can break it on such nets while check_antennas passes.
# Hence:
# - each input port of the level gets an sg13g2_antennanp beside its pin, and
#   one beside each gate that the port drives, so that the wire outside the
#   level meets a diode on the lowest layers at its edge and at every gate;
# - each input of a macro (an SRAM at either level, a partition at the top)
#   gets a diode beside its pin, at the nearest row outside the macro's halo,
#   which no cell may enter;
# - each partition output that drives cells at the top gets a buffer 15 um out
#   from its pin, which then drives those cells, with a diode beside the
#   buffer's input; an output that reaches a top port gets a diode beside each
#   cell that it drives.
# Each diode of a port, a gate it drives or a macro input names its pin in the
# property antenna_port or antenna_pin, so that flow/pin_diodes.tcl can keep
# the two on one net when a later repair buffers the net.
source $::env(FLOW_DIR)/pin_diodes.tcl
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set offset [ord::microns_to_dbu 15.0]
set diode_width [$diode getWidth]
set diode_height [$diode getHeight]

# Lower-left corner of a cell of the given size beside the pin, just outside
# the macro's edge that lies nearest to it
proc beside_pin { iterm width height } {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set outline [[$iterm getInst] getBBox]
  set edges [list \
    [list [expr {$y - [$outline yMin]}] [expr {$x - $width / 2}] [expr {[$outline yMin] - $height}]] \
    [list [expr {[$outline yMax] - $y}] [expr {$x - $width / 2}] [$outline yMax]] \
    [list [expr {$x - [$outline xMin]}] [expr {[$outline xMin] - $width}] [expr {$y - $height / 2}]] \
    [list [expr {[$outline xMax] - $x}] [$outline xMax] [expr {$y - $height / 2}]]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] - x y
  return [list $x $y]
}

# A partition output's place 15 um out from its pin
proc outside_pin { iterm offset } {
  set box [$iterm getBBox]
  set y [$box yMin]
  set outline [[$iterm getInst] getBBox]
  if { abs($y - [$outline yMin]) < abs($y - [$outline yMax]) } {
    set y [expr {[$outline yMin] - $offset}]
  } else {
    set y [expr {[$outline yMax] + $offset}]
  }
  return [list [$box xMin] $y]
}

# Diodes go to the row site nearest to the place asked for that no fixed cell
# or other diode takes, and are fixed there (FIRM); legalization then moves
# the cells that they overlap (flow/pin_diodes.tcl). Left to legalization,
# the diodes of the partition's input ports landed a median of 56 um from
# their pins, past the ports' hold cells, and in the nearest free sites 53 um.
# The gates' diodes go in after the ports' have moved cells, beside where the
# gates then lie, and the gates are locked meanwhile: left free, the ports'
# hold cells moved up to 42 um from their diodes.
diode_sites_init $block $diode
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} } {
    occupy $inst
  }
}

# Partition outputs first, since buffering moves loads to new nets
set places {}
set buffered 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "prp_corr" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isOutputSignal] } {
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if { [$load isInputSignal] && [$load getInst] ne $inst } {
        lappend loads $load
      }
    }
    if { [llength $loads] == 0 } {
      continue
    }
    if { [llength [$net getBTerms]] > 0 } {
      foreach load $loads {
        if { ![[[$load getInst] getMaster] isBlock] } {
          set box [$load getBBox]
          lappend places [list $net [$box xMin] [$box yMin]]
        }
      }
      continue
    }
    lassign [outside_pin $iterm $offset] x y
    set name partition_output_buffer_$buffered
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set driven [odb::dbNet_create $block ${name}_net]
    foreach load $loads {
      $load disconnect
      $load connect $driven
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $driven
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend places [list $net $x $y]
    incr buffered
  }
}
utl::info FLW 908 "Buffered $buffered partition outputs at their pins"

set index 0
foreach place $places {
  lassign $place net x y
  add_diode $block $diode partition_output_antenna_$index $net $x $y
  incr index
}
utl::info FLW 907 "Placed $index antenna diodes at the partitions' outputs"

# A diode beside each input of each macro
set macro_diodes 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal] } {
      continue
    }
    lassign [beside_pin $iterm $diode_width $diode_height] x y
    set cell [add_diode $block $diode macro_input_antenna_$macro_diodes $net $x $y]
    odb::dbStringProperty_create $cell antenna_pin "[$inst getName]/[[$iterm getMTerm] getName]"
    incr macro_diodes
  }
}
utl::info FLW 917 "Placed $macro_diodes antenna diodes beside the macros' inputs"

# A diode beside each input port's pin, inside the core, and one beside each
# gate that the port drives. Macro inputs have theirs already.
set core [$block getCoreArea]
set port_diodes 0
set gate_loads {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} } {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isInputSignal] && ![$master isBlock] && [$master getType] ne "CORE_ANTENNACELL" } {
      lappend loads $iterm
    }
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax] - $diode_width) / 2}]
  set y [expr {([$box yMin] + [$box yMax] - $diode_height) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $diode_width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $diode_height)}]
  set cell [add_diode $block $diode port_antenna_$port_diodes $net $x $y]
  odb::dbStringProperty_create $cell antenna_port [$bterm getName]
  incr port_diodes
  lappend gate_loads {*}$loads
}
utl::info FLW 914 "Placed $port_diodes antenna diodes beside the input ports"

if { $index + $buffered + $macro_diodes + $port_diodes > 0 } {
  global_connect
  detailed_placement
  check_placement -verbose
}

# The gates stay where they are while their diodes go in beside them
set locked {}
foreach iterm $gate_loads {
  set gate [$iterm getInst]
  if { [$gate getPlacementStatus] eq "PLACED" } {
    $gate setPlacementStatus LOCKED
    lappend locked $gate
  }
  occupy $gate
}
set gate_diodes 0
foreach iterm $gate_loads {
  set gate [$iterm getInst]
  set gate_box [$gate getBBox]
  set cell [add_diode $block $diode port_gate_antenna_$gate_diodes [$iterm getNet] [$gate_box xMax] [$gate_box yMin]]
  odb::dbStringProperty_create $cell antenna_pin "[$gate getName]/[[$iterm getMTerm] getName]"
  incr gate_diodes
}
utl::info FLW 916 "Placed $gate_diodes antenna diodes beside the gates that the input ports drive"
if { $gate_diodes > 0 } {
  global_connect
  detailed_placement
  check_placement -verbose
}
foreach gate $locked {
  $gate setPlacementStatus PLACED
}

# How far the diodes lie from their pins: the gap between the two boxes
set distances [dict create macro {} gate {} port {}]
foreach cell [$block getInsts] {
  set property [odb::dbStringProperty_find $cell antenna_pin]
  if { $property ne "NULL" } {
    set name [$property getValue]
    set inst [$block findInst [file dirname $name]]
    set pin [$inst findITerm [file tail $name]]
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "gate"}]
  } else {
    set property [odb::dbStringProperty_find $cell antenna_port]
    if { $property eq "NULL" } {
      continue
    }
    set pin [$block findBTerm [$property getValue]]
    set kind port
  }
  set a [$cell getBBox]
  set b [$pin getBBox]
  set dx [expr {max(0, max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax]))}]
  set dy [expr {max(0, max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax]))}]
  dict lappend distances $kind [ord::dbu_to_microns [expr {$dx + $dy}]]
}
foreach {kind label} {macro "macro input" gate "gate that a port drives" port "input port"} {
  set list [lsort -real [dict get $distances $kind]]
  if { [llength $list] > 0 } {
    utl::info FLW 918 [format "Diodes of each %s from its pin: %d, median %.2f um, largest %.2f um" \
      $label [llength $list] [lindex $list [expr {[llength $list] / 2}]] [lindex $list end]]
  }
}
