# Top grid: centre channel straps, then the shared steps after the grid

# The core grid leaves the centre channel out, since it lies within the
# partitions' halos. Without straps there the band's grid and the straps over
# each pair of partitions met only at the package, and the grid checks found
# the band and the north half cut off. A TopMetal1 pair runs the channel's
# full height and joins every TopMetal2 strap of its net.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set strap_layer [$tech findLayer TopMetal1]
set cross_layer [$tech findLayer TopMetal2]
set centre [expr {[[$block getDieArea] xMax] / 2}]
set core [$block getCoreArea]
set width [ord::microns_to_dbu 3.2]
set gap [ord::microns_to_dbu 9.6]

foreach {name side} {VSS -1 VDD 1} {
  set net [$block findNet $name]
  set x1 [expr {$centre + $side * $gap / 2 - ($side < 0 ? $width : 0)}]
  set x2 [expr {$x1 + $width}]
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $strap_layer $x1 [$core yMin] $x2 [$core yMax] STRIPE

  # TopVia2 at each crossing, with the via that the grid uses for the same widths
  set crossings 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if { [$box isVia] || [$box getTechLayer] ne $cross_layer } {
        continue
      }
      if { [$box xMin] > $x1 || [$box xMax] < $x2 } {
        continue
      }
      set via [$block findVia via6_7_3200_4000_2_1_1960_1960]
      if { $via eq "NULL" } {
        utl::error FLW 940 "no TopVia2 of the grid to join the channel straps"
      }
      odb::dbSBox_create $swire $via [expr {($x1 + $x2) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] STRIPE
      incr crossings
    }
  }
  utl::info FLW 941 "$name channel strap joins $crossings TopMetal2 straps"
}

source $::env(FLOW_DIR)/post_pdn.tcl

# Free clusters
# The registers on the free branches run in idle. Left beside their units
# they spread over up to 1.5 mm of the band, and the core free tree that
# reached them drew 0.41 mW in idle, more than its registers. Each free
# branch's registers go into a fence of 210 sites' width above one end of a
# reference SRAM, past its halo. A fence sized at the placement density
# leaves its edge bins over the target, and global placement diverged on it
# (GPL-0307), so each fence holds its cells at 80% of that density.
proc free_registers { name driver } {
  set members {}
  foreach iterm [[$driver getNet] getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || [string match sg13g2_*lgcp_* [[$inst getMaster] getName]] } {
      continue
    }
    if { ![[$inst getMaster] isSequential] } {
      utl::error FLW 942 "$name: [$inst getName] on the free branch is not a register"
    }
    lappend members $inst
  }
  return $members
}

proc free_cluster { name members sram side } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  if { [llength $members] == 0 } {
    utl::error FLW 965 "$name: no members"
  }
  set area 0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set row_height [ord::microns_to_dbu 3.78]
  set site_width [ord::microns_to_dbu 0.48]
  set width [expr {210 * $site_width}]
  set rows [expr {int(ceil($area / (0.8 * $::env(PLACE_DENSITY)) / $width / $row_height))}]
  set box [[$block findInst $sram] getBBox]
  set x [expr {$side eq "west" ? [$box xMin] : [$box xMax] - $width}]
  set x1 [expr {[$core xMin] + int(ceil(($x - [$core xMin]) / double($site_width))) * $site_width}]
  set y [expr {[$box yMax] + [ord::microns_to_dbu $::env(MACRO_HALO)]}]
  set y1 [expr {[$core yMin] + int(ceil(($y - [$core yMin]) / double($row_height))) * $row_height}]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x1 $y1 [expr {$x1 + $width}] [expr {$y1 + $rows * $row_height}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 943 [format "%s: %d cells of %.0f um2 in %.1f by %.1f um at (%.2f, %.2f)" $name \
    [llength $members] [expr {$area / 1e6}] [ord::dbu_to_microns $width] \
    [ord::dbu_to_microns [expr {$rows * $row_height}]] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
}

# The core cluster lies next to the core root with its gate, the host cluster
# at the host root, towards the host pins on the east edge.
# The core free registers of the host link (its pointer synchronizers) and
# of the host reset link feed logic beside the host link. In the core
# cluster, 700 um west of it, they drew that logic apart, and the host's
# register decode through the configuration unit missed setup by 0.67 ns
# once routed. They join the host cluster, beside the host registers that
# they exchange pointers and handshakes with, and the core free tree gets a
# branch to it.
set free_gate [$block findInst u_clocks/u_core_free_gate/u_cell]
set core_members [list $free_gate]
set host_members [free_registers host_free_cluster [[$block findInst u_clocks/u_host_clock_mux/u_cell] findITerm X]]
foreach inst [free_registers core_free_cluster [$free_gate findITerm GCLK]] {
  set name [$inst getName]
  if { [string match u_host_link/* $name] || [string match u_clocks/u_host_reset_link/* $name] } {
    lappend host_members $inst
  } else {
    lappend core_members $inst
  }
}
free_cluster core_free_cluster $core_members u_ref_ram0/u_macro west
free_cluster host_free_cluster $host_members u_ref_ram1/u_macro east
