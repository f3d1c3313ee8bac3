# Profile SRAM column at the east end of the partition

# The first SRAM by name goes to the north edge with its pins facing south, the
# second to the south edge, mirrored so that its pins face north. Both sit flush
# with the core's east edge, and the logic part lies west of their halos.
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo $::env(MACRO_HALO)

set rams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist" } {
    lappend rams [$inst getName]
  }
}
set rams [lsort $rams]
if { [llength $rams] != 2 } {
  utl::error FLW 901 "Expected two profile SRAMs, found [llength $rams]"
}

set master [[$block findInst [lindex $rams 0]] getMaster]
set ram_width [ord::dbu_to_microns [$master getWidth]]
set ram_height [ord::dbu_to_microns [$master getHeight]]

# place_macro moves each macro by up to half a track to put its pins on
# tracks, so it starts a track inside the core
set x [expr {[ord::dbu_to_microns [$core xMax]] - $ram_width - 0.48}]

place_macro -macro_name [lindex $rams 0] -orientation R0 \
  -location [list $x [expr {[ord::dbu_to_microns [$core yMax]] - $ram_height}]]
place_macro -macro_name [lindex $rams 1] -orientation MX \
  -location [list $x [ord::dbu_to_microns [$core yMin]]]
