# Clock nets over the kit's fanout limit

# The tree builder drove 33 buffers from the root of the partition's ungated
# branch, and signoff holds clock nets to Liberty's fanout limit of 8 too.
# Each such net gets copies of its driver, every one driving up to eight of
# its loads, grouped from west to east.
proc split_clock_fanout { limit } {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver "NULL"
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { $driver eq "NULL" || [llength $loads] <= $limit || [[$driver getInst] findITerm A] eq "NULL" } {
      continue
    }
    set master [[$driver getInst] getMaster]
    set order {}
    foreach iterm $loads {
      lappend order [list [[$iterm getBBox] xMin] $iterm]
    }
    set order [lsort -integer -index 0 $order]
    for { set first 0 } { $first < [llength $order] } { incr first $limit } {
      set group [lrange $order $first [expr {$first + $limit - 1}]]
      set name [[$driver getInst] getName]_split_[expr {$first / $limit}]
      set copy [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block ${name}_net]
      $output setSigType CLOCK
      set x 0
      set y 0
      foreach entry $group {
        set iterm [lindex $entry 1]
        set box [$iterm getBBox]
        incr x [$box xMin]
        incr y [$box yMin]
        set owner [$iterm getInst]
        set kept [$owner isDoNotTouch]
        $owner setDoNotTouch 0
        $iterm disconnect
        $iterm connect $output
        $owner setDoNotTouch $kept
      }
      [$copy findITerm A] connect $net
      [$copy findITerm X] connect $output
      $copy setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $copy setPlacementStatus PLACED
    }
    incr split
  }
  utl::info FLW 911 "Split $split clock nets over $limit loads"
}
