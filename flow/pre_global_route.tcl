# Antenna diodes and output buffers at the edge of each hardened partition

# The partition's abstract has no antenna values, so check_antennas cannot see
# a net that crosses its edge, and such nets broke the rule in the GDS. Each
# partition input gets an sg13g2_antennanp beside its pin. Each partition
# output that drives cells gets a buffer 15 um out from its pin, which then
# drives those cells, and a diode beside the buffer's input. A diode beside
# every gate that an output drives put up to 70 diodes on one net, and
# sign-off counts each as fanout. SRAM LEFs carry their own antenna values.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set offset [ord::microns_to_dbu 15.0]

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

set places {}
set buffered 0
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
      lappend places [list $net {*}[outside_pin $iterm $offset]]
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
        set box [$load getBBox]
        lappend places [list $net [$box xMin] [$box yMin]]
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

# Diodes go 15 um out from the partition's edge. Placed at the pins, the 240
# of them crowded the pin rows and global routing overflowed there on 143
# edges.
set index 0
foreach place $places {
  lassign $place net x y
  set inst [odb::dbInst_create $block $diode partition_antenna_$index]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr index
}
utl::info FLW 907 "Placed $index antenna diodes at the partitions' edges"

if { $index + $buffered > 0 } {
  global_connect
  detailed_placement
  check_placement -verbose
}
