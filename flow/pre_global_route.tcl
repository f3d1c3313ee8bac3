# Antenna diodes at the edge of each hardened partition

# The partition's abstract has no antenna values, so check_antennas cannot see
# a net that crosses its edge, and such nets broke the rule in the GDS. Each
# partition input gets an sg13g2_antennanp beside its pin, and each gate that
# a partition output drives gets one beside its input. SRAM LEFs carry their
# own antenna values.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set places {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "prp_corr" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    if { [$iterm isInputSignal] } {
      lappend places [list $net $iterm]
      continue
    }
    foreach load [$net getITerms] {
      if { [$load isInputSignal] && [$load getInst] ne $inst } {
        lappend places [list $net $load]
      }
    }
  }
}

# A diode of a partition input goes 15 um out from the pin, away from the
# partition's edge. Placed at the pins, the 240 of them crowded the pin rows
# and global routing overflowed there on 143 edges.
set offset [ord::microns_to_dbu 15.0]
set index 0
foreach place $places {
  lassign $place net iterm
  set box [$iterm getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set owner [$iterm getInst]
  if { [[$owner getMaster] getName] eq "prp_corr" } {
    set outline [$owner getBBox]
    if { abs($y - [$outline yMin]) < abs($y - [$outline yMax]) } {
      set y [expr {[$outline yMin] - $offset}]
    } else {
      set y [expr {[$outline yMax] + $offset}]
    }
  }
  set inst [odb::dbInst_create $block $diode partition_antenna_$index]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr index
}
utl::info FLW 907 "Placed $index antenna diodes at the partitions' edges"

if { $index > 0 } {
  global_connect
  detailed_placement
  check_placement -verbose
}
