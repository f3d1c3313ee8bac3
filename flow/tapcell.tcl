# Rows around macros

# The kit has no tap or end cap cells, so this only clears the macro halos of rows
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Where two macros cut one row, cut_rows can leave the last piece standing
# inside the second macro (here east of the reference SRAMs, inside the
# partition below them), so rows that still meet a macro or its halo go
set block [ord::get_db_block]
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set keep_outs {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out x1 y1 x2 y2
    if { [$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax] } {
      utl::info FLW 902 "Removing row [$row getName], which meets a macro's halo"
      odb::dbRow_destroy $row
      break
    }
  }
}
