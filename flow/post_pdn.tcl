# Kept clock cells

# Clock gates and root clock muxes stay exactly as the RTL has them. This comes
# after the grid because global_connect skips a cell that is do-not-touch.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [lsearch -exact $::env(KEEP_CELLS) [[$inst getMaster] getName]] >= 0 } {
    $inst setDoNotTouch 1
  }
}
