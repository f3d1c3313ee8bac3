# Kept clock cells

# The clock gates and root clock muxes that the RTL instantiates (each as u_cell
# inside prp_clock_gate or prp_clock_mux) stay exactly as written. The same
# masters elsewhere come from synthesis and stay free. This runs after the grid
# because global_connect skips a cell that is do-not-touch.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [lsearch -exact $::env(KEEP_CELLS) [[$inst getMaster] getName]] >= 0
       && [string match */u_cell [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
