# Copy of the top's database with a wider centre channel or a 4:3 die:
#   IN_DB=... OUT_DB=... RESHAPE=channel|die openroad -exit tests/checks/reshape_top.tcl
read_db $::env(IN_DB)
set block [ord::get_db_block]

if { $::env(RESHAPE) eq "channel" } {
  # u_corr0 12 um further east
  set partition [$block findInst u_corr0]
  lassign [$partition getLocation] x y
  $partition setPlacementStatus PLACED
  $partition setLocation [expr {$x + [ord::microns_to_dbu 12.0]}] $y
} else {
  set die [$block getDieArea]
  set outline [odb::Rect]
  $outline init 0 0 [expr {[$die dy] * 4 / 3}] [$die dy]
  $block setDieArea $outline
}
write_db $::env(OUT_DB)
