# Scan stitching by location, once every flop has a place
if { [info exists ::env(SCAN_STITCH_TCL)] && $::env(SCAN_STITCH_TCL) ne "" } {
  source $::env(SCAN_STITCH_TCL)
}

# Shared tie cells
# The floorplan gives every tied pin its own tie cell (about one cell in ten
# in the partition). Ties that lie in one 40 um square are merged here into
# one for up to eight pins, the kit's fanout limit, and ties left without a
# load by stitching go.
proc share_ties { master_name pin limit bin } {
  set block [ord::get_db_block]
  set bin_dbu [ord::microns_to_dbu $bin]
  set groups [dict create]
  set removed 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $master_name } {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    set loads {}
    if { $net ne "NULL" } {
      foreach iterm [$net getITerms] {
        if { [$iterm getInst] ne $inst } {
          lappend loads $iterm
        }
      }
    }
    if { $net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength $loads] >= $limit) } {
      continue
    }
    if { [llength $loads] == 0 } {
      odb::dbInst_destroy $inst
      if { $net ne "NULL" } {
        odb::dbNet_destroy $net
      }
      incr removed
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend groups "[expr {$x / $bin_dbu}] [expr {$y / $bin_dbu}]" [list $inst $net $loads]
  }

  foreach key [dict keys $groups] {
    set keeper_net "NULL"
    set count 0
    foreach tie [dict get $groups $key] {
      lassign $tie inst net loads
      if { $keeper_net eq "NULL" || $count + [llength $loads] > $limit } {
        set keeper_net $net
        set count [llength $loads]
        continue
      }
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $keeper_net
      }
      incr count [llength $loads]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  utl::info FLW 903 "Removed $removed of the $master_name cells"
}

share_ties sg13g2_tiehi L_HI 8 40.0
share_ties sg13g2_tielo L_LO 8 40.0

# Output buffers
# The placement buffered every port before stitching, and the chain outputs'
# AND gates with scan_mode that stitching adds then drive scan_out directly.
# Each output port whose driver is not a buffer gets one at its pin.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "OUTPUT" || $net eq "NULL" } {
    continue
  }
  set driven_by_buffer 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] } {
      set driven_by_buffer 1
    }
  }
  if { $driven_by_buffer } {
    continue
  }
  set name output_buffer_[$bterm getName]
  regsub -all {[][]} $name _ name
  set buffer [odb::dbInst_create $block $buffer_master $name]
  # The net on the port keeps the port's name. Left on the gate's side, that
  # name made the netlist join the gate and the buffer on one net, in a loop.
  $net rename ${name}_in
  set port_net [odb::dbNet_create $block [$bterm getName]]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

source $::env(FLOW_DIR)/supply_connect.tcl
