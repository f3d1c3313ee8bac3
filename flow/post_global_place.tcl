# Scan stitching by location, once every flop has a place
if { [info exists ::env(SCAN_STITCH_TCL)] && $::env(SCAN_STITCH_TCL) ne "" } {
  source $::env(SCAN_STITCH_TCL)
}

# Shared tie cells
# The floorplan gives every tied pin its own tie cell (about one cell in ten
# in the partition). Ties that lie in one 40 um square are merged here into
# one for up to eight pins, the kit's fanout limit, and ties left without a
# load by stitching go.
proc share_ties { master_name pin limit bin } {
  set block [ord::get_db_block]
  set bin_dbu [ord::microns_to_dbu $bin]
  set groups [dict create]
  set removed 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $master_name } {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    set loads {}
    if { $net ne "NULL" } {
      foreach iterm [$net getITerms] {
        if { [$iterm getInst] ne $inst } {
          lappend loads $iterm
        }
      }
    }
    if { $net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength $loads] >= $limit) } {
      continue
    }
    if { [llength $loads] == 0 } {
      odb::dbInst_destroy $inst
      if { $net ne "NULL" } {
        odb::dbNet_destroy $net
      }
      incr removed
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend groups "[expr {$x / $bin_dbu}] [expr {$y / $bin_dbu}]" [list $inst $net $loads]
  }

  foreach key [dict keys $groups] {
    set keeper_net "NULL"
    set count 0
    foreach tie [dict get $groups $key] {
      lassign $tie inst net loads
      if { $keeper_net eq "NULL" || $count + [llength $loads] > $limit } {
        set keeper_net $net
        set count [llength $loads]
        continue
      }
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $keeper_net
      }
      incr count [llength $loads]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  utl::info FLW 903 "Removed $removed of the $master_name cells"
}

share_ties sg13g2_tiehi L_HI 8 40.0
share_ties sg13g2_tielo L_LO 8 40.0

source $::env(FLOW_DIR)/supply_connect.tcl
