# The tree builder moves the clock pins of the gates and muxes onto its own
# nets, which it cannot do on a do-not-touch cell (ODB-0370), so they are freed
# for the tree and kept again in POST_CTS_TCL
source $::env(FLOW_DIR)/clock_cells.tcl
keep_clock_cells 0

# Cells that keep their placed location through the tree
# The tree builder moves a clock gate that drives a tree to its sinks'
# centre: the top's core free gate went 414 um east, out of its fence, to
# between the two fences that its branch reaches (fifth review, F2). Their
# places are noted here and set again in POST_CTS_TCL.
set ::cts_kept_places [dict create]
if { [info exists ::env(CTS_KEEP_PLACE)] } {
  foreach name $::env(CTS_KEEP_PLACE) {
    set inst [[ord::get_db_block] findInst $name]
    if { $inst eq "NULL" } {
      utl::error FLW 970 "CTS_KEEP_PLACE: no instance $name"
    }
    dict set ::cts_kept_places $name [list {*}[$inst getLocation] [$inst getOrient]]
  }
}
