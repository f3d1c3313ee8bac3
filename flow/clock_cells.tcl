# Do-not-touch of the RTL's own clock cells

# The clock gates and root clock muxes that the RTL instantiates (each as u_cell
# inside prp_clock_gate or prp_clock_mux) stay exactly as written. The same
# masters elsewhere come from synthesis and stay free.
proc keep_clock_cells { keep } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [lsearch -exact $::env(KEEP_CELLS) [[$inst getMaster] getName]] >= 0
         && [string match */u_cell [$inst getName]] } {
      $inst setDoNotTouch $keep
    }
  }
}
