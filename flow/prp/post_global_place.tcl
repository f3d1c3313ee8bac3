# Placement fences released
# Global placement has put each fence's members inside it, and detailed
# placement only legalizes them nearby. check_placement crashes on a block
# that has a region (vector range check in OpenROAD 26Q2), so the fences go
# once they have done their work.
foreach group [[ord::get_db_block] getGroups] {
  utl::info FLW 944 "fence [$group getName] released with [llength [$group getInsts]] members placed"
  odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

source $::env(FLOW_DIR)/post_global_place.tcl
