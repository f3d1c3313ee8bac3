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
