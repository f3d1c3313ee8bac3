# Pin tables of the integration notes from a level's final database

# Pin groups, one table row each
#
# A pattern is a glob matched against the bus name of a port (fe_i for
# fe_i[3]). Every signal pin must match exactly one pattern of one group.
set groups(prp) {
  {clk_smp rst_smp_n fe_valid fe_symbol_start fe_tx_event fe_i fe_q}
  {clk_host rst_host_n host_in_valid host_in_ready host_in_data host_out_valid host_out_ready host_out_data}
  {clk_core rst_core_n}
  {clk_scan scan_mode scan_en scan_in}
  {scan_out}
}
set groups(prp_corr) {
  {clk_core rst_core_n}
  {scan_mode scan_en scan_in scan_out}
  {bc_valid bc_first bc_last bc_ref bc_sample}
  {pass_start pass_abort pass_accumulate pass_peer pass_lag_base hyp_phase_step}
  {prof_rd_valid prof_rd_addr}
  {prof_rd_credit prof_rd_data_valid prof_rd_data pass_done busy}
}

# A group file given in TABLES_GROUPS can change the lists above
if { [info exists ::env(TABLES_GROUPS)] && $::env(TABLES_GROUPS) ne "" } {
  source $::env(TABLES_GROUPS)
}

proc fail { message } {
  puts "FAIL $message"
  exit 1
}

# Level and database
if { ![info exists ::env(TABLES_LEVEL)] } {
  fail "TABLES_LEVEL is not set"
}
set level $::env(TABLES_LEVEL)
if { ![info exists groups($level)] } {
  fail "no pin groups for level $level"
}
if { [info exists ::env(TABLES_DB)] && $::env(TABLES_DB) ne "" } {
  set database $::env(TABLES_DB)
} else {
  set database build/$level/results/ihp-sg13g2/$level/base/6_final.odb
}
if { ![file exists $database] } {
  fail "missing $database"
}
read_db $database
set block [ord::get_db_block]
if { [$block getName] ne $level } {
  fail "$database holds [$block getName], not $level"
}
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Microns with two decimals, or three where two would round
proc microns { value } {
  set hundredth [expr {$::units / 100}]
  if { $hundredth > 0 && $value % $hundredth == 0 } {
    set text [format %.2f [expr {double($value) / $::units}]]
  } else {
    set text [format %.3f [expr {double($value) / $::units}]]
  }
  regexp {^(-?)([0-9]+)(\..*)?$} $text -> sign whole fraction
  while { [regsub {([0-9])([0-9]{3})(,|$)} $whole {\1,\2\3} whole] } {}
  return "$sign$whole$fraction"
}

# Signal pins: edge, layer, centre along the edge and shape
set errors {}
set pins {}
foreach term [$block getBTerms] {
  if { [$term getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$term getName]
  set boxes {}
  foreach bpin [$term getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if { [llength $boxes] != 1 } {
    lappend errors "pin $name has [llength $boxes] shapes, the tables describe one"
    continue
  }
  set box [lindex $boxes 0]
  set edges {}
  if { [$box xMin] == [$die xMin] } { lappend edges west }
  if { [$box xMax] == [$die xMax] } { lappend edges east }
  if { [$box yMin] == [$die yMin] } { lappend edges south }
  if { [$box yMax] == [$die yMax] } { lappend edges north }
  if { [llength $edges] != 1 } {
    lappend errors "pin $name touches [expr {[llength $edges] ? [join $edges { and }] : {no}}] edge of the die"
    continue
  }
  set edge [lindex $edges 0]
  if { $edge in {west east} } {
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set direction [dict get {INPUT in OUTPUT out INOUT inout} [$term getIoType]]
  set shape "[microns [expr {[$box xMax] - [$box xMin]}]] by [microns [expr {[$box yMax] - [$box yMin]}]] um"
  dict set pins $name [dict create direction $direction edge $edge layer [[$box getTechLayer] getName] \
    centre $centre shape $shape]
}
if { [dict size $pins] == 0 } {
  fail "$database has no signal pins"
}

# Each pin into its group
set members {}
set used {}
dict for {name pin} $pins {
  set bus $name
  set bit {}
  regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit
  set matches {}
  set group_index 0
  foreach group $groups($level) {
    foreach pattern $group {
      if { [string match $pattern $bus] } {
        lappend matches [list $group_index $pattern]
        dict set used [list $group_index $pattern] 1
      }
    }
    incr group_index
  }
  if { [llength $matches] == 0 } {
    lappend errors "pin $name is in no group"
  } elseif { [llength $matches] > 1 } {
    set where {}
    foreach match $matches {
      lappend where "pattern [lindex $match 1] of group [expr {[lindex $match 0] + 1}]"
    }
    lappend errors "pin $name is in more than one group ([join $where {, }])"
  } else {
    lassign [lindex $matches 0] group_index pattern
    dict lappend members $group_index [list $name $pattern $bus $bit]
  }
}
set group_index 0
foreach group $groups($level) {
  foreach pattern $group {
    if { ![dict exists $used [list $group_index $pattern]] } {
      lappend errors "pattern $pattern of group [expr {$group_index + 1}] matches no signal pin"
    }
  }
  incr group_index
}
if { [llength $errors] > 0 } {
  foreach error $errors {
    puts "FAIL $error"
  }
  exit 1
}

# One row a group
set rows {}
set group_index 0
foreach group $groups($level) {
  set group_members [dict get $members $group_index]
  set row_name "group [expr {$group_index + 1}]"

  # Names in the order of the patterns, a bus as one entry with its bit range
  set entries {}
  set listed {}
  foreach pattern $group {
    set buses {}
    foreach member $group_members {
      lassign $member name member_pattern bus bit
      if { $member_pattern eq $pattern } {
        dict lappend buses $bus $bit
      }
    }
    foreach bus [lsort -dictionary [dict keys $buses]] {
      set bits [dict get $buses $bus]
      if { [lindex $bits 0] eq {} } {
        lappend entries "``$bus``"
      } else {
        set bits [lsort -integer $bits]
        set low [lindex $bits 0]
        set high [lindex $bits end]
        if { [llength $bits] == 1 } {
          lappend entries "``$bus\[$low\]``"
        } elseif { $high - $low + 1 == [llength $bits] } {
          lappend entries "``$bus\[$high:$low\]``"
        } else {
          lappend entries "``$bus\[[join [lsort -integer -decreasing $bits] ,]\]``"
        }
      }
      lappend listed $bus
    }
  }

  # Direction, edge and layer
  set directions {}
  set edges {}
  set layers {}
  foreach member $group_members {
    set pin [dict get $pins [lindex $member 0]]
    lappend directions [dict get $pin direction]
    lappend edges [dict get $pin edge]
    lappend layers [dict get $pin layer]
  }
  set directions [lsort -unique $directions]
  set direction [expr {[llength $directions] == 1 ? [lindex $directions 0] : "both"}]
  set edges [lsort -unique $edges]
  if { [llength $edges] != 1 } {
    fail "$row_name ([join $entries {, }]) lies on the [join $edges { and }] edges, so one position range cannot describe it"
  }
  set edge [lindex $edges 0]
  set axis [expr {$edge in {west east} ? "y" : "x"}]

  # Centres along the edge and their spacing
  set placed [lsort -integer -index 1 [lmap member $group_members {
    list [lindex $member 0] [dict get $pins [lindex $member 0] centre] [lindex $member 2]
  }]]
  set first [lindex $placed 0 1]
  set last [lindex $placed end 1]
  set count [llength $placed]
  if { $count == 1 } {
    set position [microns $first]
  } elseif { $count == 2 } {
    set position "[microns $first] and [microns $last]"
  } else {
    set steps {}
    for { set i 1 } { $i < $count } { incr i } {
      dict incr steps [expr {[lindex $placed $i 1] - [lindex $placed [expr {$i - 1}] 1]}]
    }
    set usual [lindex [lsort -integer -index 1 -decreasing [lmap {step times} $steps { list $step $times }]] 0 0]
    set exceptions {}
    for { set i 1 } { $i < $count } { incr i } {
      set step [expr {[lindex $placed $i 1] - [lindex $placed [expr {$i - 1}] 1]}]
      if { $step != $usual } {
        lappend exceptions "[microns $step] from ``[lindex $placed [expr {$i - 1}] 0]`` to ``[lindex $placed $i 0]``"
      }
    }
    set position "[microns $first] to [microns $last], "
    if { [llength $exceptions] == 0 } {
      append position "[microns $usual] apart"
    } elseif { [llength $exceptions] <= 2 } {
      append position "[microns $usual] apart except [join $exceptions { and }]"
    } else {
      set sizes [lsort -integer [dict keys $steps]]
      append position "[microns [lindex $sizes 0]] to [microns [lindex $sizes end]] apart, not uniform"
    }
  }

  # Say so when the pins lie in the listed order, each bus in one run
  set order {}
  foreach item $placed {
    if { [lindex $order end] ne [lindex $item 2] } {
      lappend order [lindex $item 2]
    }
  }
  if { [llength $listed] > 1 && $order eq $listed } {
    append position ", in this order"
  }

  lappend rows [dict create names [join $entries {, }] direction $direction edge $edge \
    layer [join [lsort -unique $layers] {, }] axis $axis position $position]
  incr group_index
}

# Grid table, with each cell wrapped at spaces to its column width
proc grid_table { headers widths rows } {
  set rule "+"
  set header_rule "+"
  foreach width $widths {
    append rule "[string repeat - [expr {$width + 2}]]+"
    append header_rule "[string repeat = [expr {$width + 2}]]+"
  }
  set lines [list $rule]
  set body [list $headers]
  lappend body {*}$rows
  set row_index 0
  foreach cells $body {
    set wrapped {}
    set height 1
    foreach cell $cells width $widths {
      set cell_lines {}
      set line ""
      foreach word [split $cell " "] {
        if { $line ne "" && [string length "$line $word"] > $width } {
          lappend cell_lines $line
          set line $word
        } elseif { $line eq "" } {
          set line $word
        } else {
          append line " $word"
        }
      }
      lappend cell_lines $line
      foreach cell_line $cell_lines {
        if { [string length $cell_line] > $width } {
          fail "table cell text \"$cell_line\" is wider than its column ($width)"
        }
      }
      lappend wrapped $cell_lines
      set height [expr {max($height, [llength $cell_lines])}]
    }
    for { set i 0 } { $i < $height } { incr i } {
      set line "|"
      foreach cell_lines $wrapped width $widths {
        append line " [format %-${width}s [lindex $cell_lines $i]] |"
      }
      lappend lines $line
    }
    lappend lines [expr {$row_index == 0 ? $header_rule : $rule}]
    incr row_index
  }
  return [join $lines \n]
}

# Shapes by layer, for the sentence under the table
set shapes {}
set edges {}
dict for {name pin} $pins {
  dict lappend shapes [dict get $pin layer] [dict get $pin shape]
  lappend edges [dict get $pin edge]
}
set shape_text {}
foreach layer [lsort -dictionary [dict keys $shapes]] {
  foreach shape [lsort -unique [dict get $shapes $layer]] {
    lappend shape_text "$shape shapes on $layer"
  }
}
set edges [lsort -unique $edges]
if { [llength $edges] == 1 } {
  set edge_text "its [lindex $edges 0] edge"
} else {
  set edge_text "the die edge ([join $edges {, }])"
}
set summary "All [dict size $pins] signal pins of ``$level`` lie on $edge_text, with [join $shape_text { and }]."

# Die, core and macros for the outline table, in um without separators
if { [info exists ::env(TABLES_PLACEMENT)] && $::env(TABLES_PLACEMENT) ne "" } {
  proc box_microns { box } {
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      format %.3f [expr {double($value) / $::units}]
    }]
  }
  set listing [list "level $level" "die [box_microns $die]" "core [box_microns [$block getCoreArea]]"]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if { [[$inst getMaster] isBlock] } {
      lappend listing "macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [box_microns [$inst getBBox]]"
    }
  }
  set file [open $::env(TABLES_PLACEMENT) w]
  puts $file ".. Written by scripts/integration_tables.tcl from $database."
  puts $file [join $listing \n]
  close $file
  puts "integration_tables: $level, [expr {[llength $listing] - 3}] macros, placement written to $::env(TABLES_PLACEMENT)"
}

# Top table: every column. Partition table: group and centres, all on one axis.
set output ".. Written by scripts/integration_tables.tcl from $database.\n\n"
if { $level eq "prp" } {
  set table_rows [lmap row $rows {
    list [dict get $row names] [dict get $row direction] [dict get $row edge] [dict get $row layer] \
      "[dict get $row axis] [dict get $row position]"
  }]
  append output [grid_table {Pins Dir Edge Layer "Position (um)"} {60 5 5 6 40} $table_rows]
} else {
  set axes [lsort -unique [lmap row $rows { dict get $row axis }]]
  if { [llength $axes] != 1 } {
    fail "the partition's pins lie along both x and y, so the table needs the top's columns"
  }
  set table_rows [lmap row $rows { list [dict get $row names] [dict get $row position] }]
  append output [grid_table [list Group "$axes of pin centres (um)"] {56 40} $table_rows]
}
append output "\n\n$summary\n"

if { [info exists ::env(TABLES_OUTPUT)] && $::env(TABLES_OUTPUT) ne "" } {
  set file [open $::env(TABLES_OUTPUT) w]
  puts -nonewline $file $output
  close $file
  puts "integration_tables: $level, [llength $rows] groups, [dict size $pins] signal pins, written to $::env(TABLES_OUTPUT)"
} else {
  puts -nonewline $output
}
