# Partitions above and below the band, SRAMs along its sides

# Each partition is turned so that its pins face the band next to the vertical
# centre line, which gives every broadcast path the same length. Partitions go
# exactly where they are put: their pins lie on the tracks already, and the
# snap of place_macro moves them off the rows by a third of a row.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set halo $::env(MACRO_HALO)

# SRAMs side by side keep a gap of ten sites, so that no shapes at their edges
# abut and place_macro's snap to the tracks cannot make them overlap
set gap 4.80

proc instances_of { master } {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master } {
      lappend names [$inst getName]
    }
  }
  return [lsort $names]
}

proc master_size { master } {
  set cell [[ord::get_db] findMaster $master]
  return [list [ord::dbu_to_microns [$cell getWidth]] [ord::dbu_to_microns [$cell getHeight]]]
}

# Partitions
lassign [master_size prp_corr] partition_width partition_height
set band_bottom [expr {$core_bottom + $partition_height}]
set band_top [expr {$core_top - $partition_height}]
set east [expr {$core_right - $partition_width}]
set north $band_top
set partition_places [dict create \
  0 [list R0 $east $north] \
  1 [list MY $core_left $north] \
  2 [list R180 $core_left $core_bottom] \
  3 [list MX $east $core_bottom]]
foreach name [instances_of prp_corr] {
  regexp {(\d+)$} $name -> index
  lassign [dict get $partition_places $index] orientation x y
  place_macro -macro_name $name -orientation $orientation -location [list $x $y] -exact
}

# Extent of a placed partition's signal pins along x
proc pin_span { name } {
  set left {}
  set right {}
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    if { [[$iterm getMTerm] getSigType] ne "SIGNAL" } {
      continue
    }
    set box [$iterm getBBox]
    lappend left [ord::dbu_to_microns [$box xMin]]
    lappend right [ord::dbu_to_microns [$box xMax]]
  }
  return [list [tcl::mathfunc::min {*}$left] [tcl::mathfunc::max {*}$right]]
}

# Capture SRAMs at the band's west end, one along each side, with their pins
# facing each other across the band, where the capture logic and the front-end
# pins lie. Side by side along the north side they reached 30 um under the pin
# row of the partition above, and the readout nets of that row had no way out
# between the SRAM and the partition (global route overflow on 143 edges).
set capture [instances_of RM_IHPSG13_2P_512x32_c2_bm_bist]
lassign [master_size RM_IHPSG13_2P_512x32_c2_bm_bist] capture_width capture_height
place_macro -macro_name [lindex $capture 0] -orientation R0 \
  -location [list $core_left [expr {$band_top - $capture_height}]]
place_macro -macro_name [lindex $capture 1] -orientation MX \
  -location [list $core_left $band_bottom]

# Reference SRAMs on the band's south side, east of the pins of the partition
# below, pins north. They feed the replay engine next to the centre line.
set partition_below [lindex [instances_of prp_corr] 3]
set x [expr {[lindex [pin_span $partition_below] 1] + $halo}]
set x [expr {ceil($x / 0.48) * 0.48}]
lassign [master_size RM_IHPSG13_1P_512x32_c2_bm_bist] reference_width reference_height
foreach name [instances_of RM_IHPSG13_1P_512x32_c2_bm_bist] {
  place_macro -macro_name $name -orientation MX -location [list $x $band_bottom]
  set x [expr {$x + $reference_width + $gap}]
}

# Peer-state SRAM on the band's north side at the east end, pins south, above
# ranging and the host link. The south side east of centre has no room left
# for it, so its pin edge faces the east end of the second reference SRAM
# across the band.
lassign [master_size RM_IHPSG13_1P_64x64_c2_bm_bist] peer_width peer_height
foreach name [instances_of RM_IHPSG13_1P_64x64_c2_bm_bist] {
  place_macro -macro_name $name -orientation R0 \
    -location [list [expr {$core_right - $peer_width}] [expr {$band_top - $peer_height}]]
}
