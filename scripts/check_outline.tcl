# Outline and channels of the top, read from its placed database:
#   CHECK_DB=build/prp/results/ihp-sg13g2/prp/base/3_place.odb openroad -exit scripts/check_outline.tcl
set database $::env(CHECK_DB)
set channel_limit 40.0
set failed 0

proc result { ok name detail } {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if { !$ok } {
    incr ::failed
  }
}

proc um { value } {
  return [ord::dbu_to_microns $value]
}

if { ![file exists $database] } {
  result 0 database "missing $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
puts "check_outline [$block getName]: $database"

# Die at 3:2, to within one and a half rows of height, since the height is a
# whole number of rows and the width a whole number of sites
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set error [expr {$width - 1.5 * $height}]
result [expr {abs($error) <= 1.5 * $row_height}] outline \
  [format "die %.2f by %.2f um, width %+.2f um from 3:2 (%.4f), allowed %.2f um" $width $height $error [expr {$width / $height}] [expr {1.5 * $row_height}]]

# Partitions, SRAMs and the top's own cells
set partitions {}
set srams {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] eq "prp_corr" } {
    lappend partitions $inst
  } elseif { [$master isBlock] } {
    lappend srams $inst
  } elseif { [$master getType] eq "CORE" } {
    lappend cells $inst
  }
}
result [expr {[llength $partitions] == 4}] partitions "[llength $partitions] instances of prp_corr"

proc box { inst } {
  set rect [$inst getBBox]
  return [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
}

proc inside { inst x1 y1 x2 y2 } {
  lassign [box $inst] a1 b1 a2 b2
  return [expr {$a1 < $x2 && $x1 < $a2 && $b1 < $y2 && $y1 < $b2}]
}

# Every gap between two partitions that face each other, side by side or one
# above the other. A gap that holds an SRAM is the band of the top's own logic,
# and any other is a plain channel, even with a few of the top's cells in it.
set sorted [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
set plain 0
foreach a $sorted {
  foreach b $sorted {
    if { [$a getName] >= [$b getName] } {
      continue
    }
    lassign [box $a] ax1 ay1 ax2 ay2
    lassign [box $b] bx1 by1 bx2 by2
    set rows_overlap [expr {$ay1 < $by2 && $by1 < $ay2}]
    set columns_overlap [expr {$ax1 < $bx2 && $bx1 < $ax2}]
    if { $rows_overlap && $columns_overlap } {
      result 0 overlap_[$a getName]_[$b getName] "the two partitions overlap"
      continue
    }
    if { $rows_overlap } {
      set x1 [expr {min($ax2, $bx2)}]
      set x2 [expr {max($ax1, $bx1)}]
      set y1 [expr {max($ay1, $by1)}]
      set y2 [expr {min($ay2, $by2)}]
      set gap [expr {$x2 - $x1}]
      set direction "side by side"
    } elseif { $columns_overlap } {
      set y1 [expr {min($ay2, $by2)}]
      set y2 [expr {max($ay1, $by1)}]
      set x1 [expr {max($ax1, $bx1)}]
      set x2 [expr {min($ax2, $bx2)}]
      set gap [expr {$y2 - $y1}]
      set direction "one above the other"
    } else {
      continue
    }
    set sram_count 0
    foreach sram $srams {
      incr sram_count [inside $sram $x1 $y1 $x2 $y2]
    }
    set cell_count 0
    foreach cell $cells {
      incr cell_count [inside $cell $x1 $y1 $x2 $y2]
    }
    set detail [format "%s, %.2f um wide, %d SRAMs and %d cells in it" $direction $gap $sram_count $cell_count]
    if { $sram_count > 0 } {
      puts "BAND channel_[$a getName]_[$b getName]: $detail"
    } else {
      incr plain
      result [expr {$gap <= $channel_limit}] channel_[$a getName]_[$b getName] "$detail, limit $channel_limit um"
    }
  }
}
result [expr {$plain > 0}] plain_channels "$plain plain channels between partitions"

if { $failed > 0 } {
  puts "check_outline: $failed failed"
  exit 1
}
puts "check_outline: passed"
