# Timing and electrical ECO on the routed database, one mode a session
source $::env(SCRIPTS_DIR)/util.tcl

proc signal_nets { block } {
  set nets {}
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} && ![$net isSpecial] } {
      lappend nets $net
    }
  }
  return $nets
}

# Wires that the router cannot read back
# A two-point path that ends in an extended point at an off-grid pin, and a
# second path on its layer from the other end, are read by the router as one
# diagonal wire, and it stops with DRT-1010. Such nets lose their wires and
# are routed again. The decoder's codes are PATH, JUNCTION, SHORT and VWIRE
# (0 to 3), POINT and POINT_EXT (4, 5), VIA and TECH_VIA (6, 7), END (12).
proc unreadable_wire { wire } {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set path {}
  while { 1 } {
    set code [$decoder next]
    if { $code in {0 1 2 3 12} } {
      if { $path ne {} } {
        lappend paths $path
      }
      if { $code == 12 } {
        break
      }
      set path [list [[$decoder getLayer] getName] {} {}]
    } elseif { $code in {4 5} && $path ne {} } {
      lset path 1 end+1 [$decoder getPoint]
      lset path 2 end+1 [expr {$code == 5}]
    } elseif { $code in {6 7} && $path ne {} } {
      lset path 1 end+1 via
      lset path 2 end+1 0
    }
  }
  foreach path $paths {
    lassign $path layer points extended
    set index [lsearch $extended 1]
    if { [llength $points] != 2 || $index < 0 || "via" in $points } {
      continue
    }
    set end [lindex $points $index]
    set joint [lindex $points [expr {1 - $index}]]
    foreach other $paths {
      lassign $other other_layer other_points
      if { $other eq $path || $other_layer ne $layer || [llength $other_points] != 2 || "via" in $other_points } {
        continue
      }
      set joined [lsearch -exact $other_points $joint]
      if { $joined < 0 } {
        continue
      }
      lassign [lindex $other_points [expr {1 - $joined}]] x y
      if { $x != [lindex $end 0] && $y != [lindex $end 1] } {
        return 1
      }
    }
  }
  return 0
}

# Extraction session
if { [info exists ::env(ECO_EXTRACT_DB)] } {
  read_db $::env(ECO_EXTRACT_DB)
  set channel [open $::env(ECO_EXTRACT_SPEF)_unreadable.txt w]
  foreach net [signal_nets [ord::get_db_block]] {
    if { [$net getWire] ne "NULL" && [unreadable_wire [$net getWire]] } {
      puts $channel [$net getName]
    }
  }
  close $channel

  # Cut resistance of the technology LEF
  # setRC.tcl sets the cut layers to its estimates (2 ohm for Via1, where the
  # LEF has 20), and the database keeps them from the floorplan on. Extraction
  # takes the LEF's values back, as sign-off does.
  set cut_resistance [dict create]
  set layer ""
  set channel [open $::env(TECH_LEF)]
  while { [gets $channel line] >= 0 } {
    if { [regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name] } {
      set layer $name
      set type ""
    } elseif { [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer } {
      set layer ""
    } elseif { $layer ne "" && [regexp {^\s*TYPE\s+(\S+)} $line -> value] } {
      set type $value
    } elseif { $layer ne "" && $type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> value] } {
      dict set cut_resistance $layer $value
    }
  }
  close $channel
  if { [dict size $cut_resistance] == 0 } {
    utl::error FLW 951 "no cut layer resistance found in [file tail $::env(TECH_LEF)]"
  }
  utl::info FLW 952 "Cut resistance for extraction: $cut_resistance"
  dict for {name resistance} $cut_resistance {
    [[ord::get_db_tech] findLayer $name] setResistance $resistance
  }

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $::env(ECO_EXTRACT_SPEF)_slow.spef
  adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
  write_spef $::env(ECO_EXTRACT_SPEF)_fast.spef
  exit
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(ECO_IN)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# Constraints of this session's mode
set mode $::env(ECO_MODE)
set ::clock_tree_built 1
if { $mode eq "func" } {
  source $::env(PRP_SDC_FILE)
} else {
  source $::env(PRP_SHIFT_SDC_FILE)
}
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/port_hold.tcl
source $::env(FLOW_DIR)/pin_diodes.tcl
port_hold_margin $::env(PORT_HOLD_MARGIN_ROUTED)

# Output hold margin in shift mode
# The shift SDC takes the tester's budgets from the mean clk_scan arrival.
# Flat, that mean counts the partitions' registers, which lie 0.07 to
# 0.08 ns later at the fast corner than the mean over the top's registers
# and the partitions' views that this session reads, so an output that met
# hold here by 0.070 ns missed by 0.005 ns in the flat timing. The outputs'
# minimum delay is taken lower by the margin in this session only.
if { $mode eq "shift" && [info exists ::env(ECO_OUTPUT_HOLD_MARGIN)] && $::env(ECO_OUTPUT_HOLD_MARGIN) > 0 } {
  set_output_delay {*}$::tester -min [expr {-$::env(ECO_OUTPUT_HOLD_MARGIN)}] $::outputs
  utl::info FLW 975 "shift: output hold margin of $::env(ECO_OUTPUT_HOLD_MARGIN) ns at [llength $::outputs] outputs"
}

set block [ord::get_db_block]
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set cap_margin $::env(ECO_CAP_MARGIN)
set slew_margin $::env(ECO_SLEW_MARGIN)
set rounds $::env(ECO_ROUNDS)
set spef [file rootname $::env(ECO_OUT)]_$mode

# Extraction
# The kit's rules are nominal. Sign-off reads 12% more capacitance at the
# slow corner and 12% less at the fast one, so we scale them the same way and
# repair against what sign-off will see. Extraction encodes every wire of the
# database anew, and detailed routing after it in one session left 170,000
# shorts and minimum-area errors, so each database is extracted by a session
# of its own and this one only reads the SPEF.
set script [file normalize [info script]]
proc extract { db spef } {
  set ::env(ECO_EXTRACT_DB) $db
  set ::env(ECO_EXTRACT_SPEF) $spef
  exec [info nameofexecutable] -exit -no_splash -no_init $::script >@ stdout 2>@ stderr
  unset ::env(ECO_EXTRACT_DB) ::env(ECO_EXTRACT_SPEF)
  read_spef -corner slow ${spef}_slow.spef
  read_spef -corner fast ${spef}_fast.spef
  set ::extracted_spef $spef
  set channel [open ${spef}_unreadable.txt]
  set ::unreadable_names [split [string trim [read $channel]] \n]
  close $channel
}

# Figures
# Slew and capacitance count only on pins that the mode's case analysis does
# not hold constant. sta::max_fanout_violation_count crashes on this
# database, so every count comes from the check report.
#
# The report lists every checked pin of one corner, and the misses are read
# from the labels of its lines. Its -violators form, like the violation
# counts, takes a slack within 1e-15 of zero as met, and in farads that hides
# every capacitance miss under 1 fF at any corner: the capture SRAM's
# B_DOUT[20], 64.39 fF against 64 at the slow corner, was left out of the
# top's routed ECO in release 1.2.
proc check_report_misses { report count } {
  set misses {}
  set sections {}
  set section ""
  set lines 0
  set violated 0
  foreach line [split $report \n] {
    set line [string trim $line]
    if { $line eq "" || [regexp {^-+$} $line] || [regexp {^Pin +Limit +(Slew|Cap|Fanout) +Slack$} $line] } {
      continue
    }
    if { [regexp {^max (slew|capacitance|fanout)$} $line -> kind] } {
      set section $kind
      lappend sections $kind
      set lines 0
      continue
    }
    set number {-?[0-9]+(\.[0-9]+)?}
    # Fanout lines carry no slack
    if { ![regexp "^(\\S+) +${number} +${number}( +${number})? +\\((MET|VIOLATED)\\)\$" $line -> name - - slack - state]
         || ($slack eq "" && $section ne "fanout") } {
      utl::error FLW 954 "check report line not read: $line"
    }
    if { $section eq "" } {
      utl::error FLW 953 "pin outside a section of the check report: $line"
    }
    if { [incr lines] >= $count } {
      utl::error FLW 956 "max $section report cut at $count pins"
    }
    if { $state eq "VIOLATED" } {
      incr violated
      lappend misses $section $name
    }
  }
  if { $violated != [regexp -all {\(VIOLATED\)} $report] } {
    utl::error FLW 954 "check report not parsed: $violated of [regexp -all {\(VIOLATED\)} $report] violators read"
  }
  foreach kind {slew capacitance fanout} {
    if { $kind ni $sections } {
      utl::error FLW 957 "no max $kind section in the check report"
    }
  }
  return $misses
}

# Sign-off sets antenna diodes aside in the kit's fanout limit, and so does
# this count: a driver over its limit only by diodes meets it. The limit is
# read from the driver's line in the report's fanout section.
proc fanout_met_without_diodes { report name } {
  set limit ""
  set section ""
  foreach line [split $report \n] {
    set words [regexp -all -inline {\S+} $line]
    if { [regexp {^max (slew|capacitance|fanout)$} [string trim $line] -> kind] } {
      set section $kind
    } elseif { $section eq "fanout" && [lindex $words 0] eq $name && [llength $words] >= 3 } {
      set limit [lindex $words 1]
      break
    }
  }
  if { ![string is double -strict $limit] } {
    utl::error FLW 977 "fanout limit of $name not read from the check report"
  }
  set driver [get_pins -quiet $name]
  if { [llength $driver] == 0 } {
    set driver [get_ports -quiet $name]
  }
  if { [llength $driver] != 1 } {
    utl::error FLW 978 "fanout miss $name names no single pin or port"
  }
  set loads 0
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
    if { ![string match sg13g2_antenna* [get_property [get_cells -of_objects $load] ref_name]] } {
      incr loads
    }
  }
  return [expr {$loads <= $limit}]
}

proc electrical_violations {} {
  set count [expr {[llength [get_pins -hierarchical *]] + [llength [get_ports *]] + 1}]
  set pins [dict create slew {} capacitance {} fanout {} constant {}]
  set misses {}
  foreach corner $::env(CORNERS) {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -scenes $corner -max_count $count -digits 4
    set report [sta::redirect_string_end]
    foreach {kind name} [check_report_misses $report $count] {
      if { $kind eq "fanout" && [fanout_met_without_diodes $report $name] } {
        continue
      }
      set pin [get_pins -quiet $name]
      if { $kind ne "fanout" && [llength $pin] == 1 && [sta::pin_sim_logic_value $pin] in {0 1} } {
        set kind constant
      }
      dict set pins $kind $name 1
      lappend misses [list $corner $kind $name]
    }
  }
  set counts [dict create misses $misses]
  dict for {kind names} $pins {
    dict set counts $kind [dict size $names]
  }
  return $counts
}

# Macro outputs over their capacitance limit
# repair_design leaves a macro's output over its limit: a development build
# after release 1.0 kept a capture SRAM's B_DOUT[18], which drives one
# register 210 um away, at 68.55 fF against 64 through two rounds. Such a pin
# gets a buffer beside it, just outside the macro's pin edge, which takes the
# wire off the macro; detailed placement then legalizes it.
proc buffer_macro_outputs { cell margin } {
  set block [ord::get_db_block]

  # SRAM outputs over their Liberty limit less a margin, at the slow corner
  # repair_design keeps its margin on the cells that it can size but never
  # buffers a macro's output. A set_max_capacitance on an instance pin never
  # reaches OpenSTA's check, so each output's load is read from report_net
  # and compared here with the Liberty limit less the margin.
  set limits [dict create]
  foreach lib $::env(ADDITIONAL_SLOW_LIBS) {
    if { ![regexp {(RM_IHPSG13_\w+?)_slow_} [file tail $lib] -> master] } {
      continue
    }
    set stream [open $lib]
    set text [read $stream]
    close $stream
    foreach {-> value} [regexp -all -inline {max_capacitance\s*:\s*([0-9.eE+-]+)} $text] {
      if { ![dict exists $limits $master] || $value < [dict get $limits $master] } {
        dict set limits $master $value
      }
    }
  }
  set checked 0
  set over {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![dict exists $limits $master] } {
      continue
    }
    set limit [expr {[dict get $limits $master] * (1.0 - $margin / 100.0)}]
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      incr checked
      sta::redirect_string_begin
      report_net -corner slow -digits 6 [get_full_name [get_nets -of_objects [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]]
      set text [sta::redirect_string_end]
      if { [regexp {Number of loads: *0\y} $text] } {
        continue
      }
      if { ![regexp {Total capacitance: *([0-9.eE+-]+)-([0-9.eE+-]+)} $text -> low high] } {
        puts $text
        utl::error FLW 964 "no total capacitance in the report of [$inst getName]/[[$iterm getMTerm] getName]"
      }
      if { $high > $limit } {
        lappend over $iterm
      }
    }
  }
  utl::info FLW 963 "$checked SRAM outputs checked against their capacitance limit less $margin%, [llength $over] over"

  set buffered 0
  foreach iterm $over {
    set inst [$iterm getInst]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    # Just outside the macro's edge at the pin: below a pin on the bottom
    # edge, above one on the top
    set box [$iterm getBBox]
    set outline [$inst getBBox]
    set x [ord::dbu_to_microns [$box xMin]]
    if { [$box yMin] - [$outline yMin] <= [$outline yMax] - [$box yMax] } {
      set y [expr {[ord::dbu_to_microns [$outline yMin]] - 3.0}]
    } else {
      set y [expr {[ord::dbu_to_microns [$outline yMax]] + 1.0}]
    }
    insert_buffer -net [get_nets -of_objects $pin] -buffer_cell $cell -location [list $x $y] \
      -buffer_name macro_output_buffer
    incr buffered
  }
  utl::info FLW 961 "$buffered macro outputs over their capacitance limit buffered with $cell"
}

proc figures {} {
  set result [electrical_violations]
  foreach corner $::env(CORNERS) {
    dict set result setup_$corner [sta::worst_slack -max -scene $corner]
    dict set result hold_$corner [sta::worst_slack -min -scene $corner]
  }
  return $result
}

proc report_figures { label figures } {
  foreach corner $::env(CORNERS) {
    utl::info FLW 940 [format "%s %s %s: worst setup %.3f ns, worst hold %.3f ns" $::mode $label $corner \
      [dict get $figures setup_$corner] [dict get $figures hold_$corner]]
  }
  utl::info FLW 941 [format "%s %s: %d max slew, %d max capacitance, %d max fanout violations (%d more on constant nets)" \
    $::mode $label [dict get $figures slew] [dict get $figures capacitance] [dict get $figures fanout] \
    [dict get $figures constant]]
  foreach miss [dict get $figures misses] {
    lassign $miss corner kind name
    if { $kind ne "constant" } {
      utl::info FLW 958 "$::mode $label $corner: max $kind missed at $name"
    }
  }
  report_checks -path_delay max -format end -group_path_count 3
  report_checks -path_delay min -format end -group_path_count 3
}

proc worst { figures kind } {
  set values {}
  foreach corner $::env(CORNERS) {
    lappend values [dict get $figures ${kind}_$corner]
  }
  return [tcl::mathfunc::min {*}$values]
}

proc electrical { figures } {
  return [expr {[dict get $figures slew] + [dict get $figures capacitance] + [dict get $figures fanout]}]
}

# Functional setup guard
# The shift session cannot see functional setup, so the functional session
# lists the nets on paths within ECO_SETUP_GUARD of setup and the shift
# session leaves them alone.
proc write_setup_guard { file guard } {
  set nets [dict create]
  foreach path_end [find_timing_paths -path_delay max -slack_max $guard -group_path_count 1000000 -endpoint_path_count 4] {
    foreach pin [[$path_end path] pins] {
      set net [$pin net]
      if { $net ne "NULL" && $net ne "" } {
        dict set nets [get_full_name $net] 1
      }
    }
  }
  set channel [open $file w]
  puts $channel [join [dict keys $nets] \n]
  close $channel
  utl::info FLW 942 "[dict size $nets] nets within $guard ns of functional setup written to [file tail $file]"
}

proc guard_nets { file } {
  if { ![file exists $file] } {
    utl::error FLW 943 "no functional setup guard [file tail $file]: run the functional session first"
  }
  set guarded {}
  foreach name [split [string trim [read [open $file]]] \n] {
    set net [get_nets -quiet $name]
    if { $net ne "" } {
      lappend guarded $net
    }
  }
  set_dont_touch $guarded
  utl::info FLW 944 "[llength $guarded] nets held from repair for functional setup"
  return $guarded
}

# Pins, masters and places of a net, to find the nets that an edit touched
proc net_signature { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]@$x,$y,[$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc instance_state { inst } {
  lassign [$inst getLocation] x y
  return "[[$inst getMaster] getName]@$x,$y,[$inst getOrient]"
}

# Nets of the cells that abut an edited cell in its row
# Their pin access changes with the new neighbour, and an ECO's detailed
# routing can stop on such untouched nets with DRT-1231, so their wires go
# as well.
proc neighbour_nets { block edited } {
  set rows [dict create]
  foreach inst [$block getInsts] {
    if { ![string match CORE* [[$inst getMaster] getType]] } {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] $inst
  }
  set nets [dict create]
  set reach [expr {round(0.96 * [$block getDbUnitsPerMicron])}]
  foreach inst $edited {
    set box [$inst getBBox]
    if { ![dict exists $rows [$box yMin]] } {
      continue
    }
    foreach other [dict get $rows [$box yMin]] {
      set other_box [$other getBBox]
      if { [$other_box xMax] + $reach < [$box xMin] || [$other_box xMin] - $reach > [$box xMax] } {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial] } {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  return [dict values $nets]
}

proc drc_count { report } {
  if { ![file exists $report] } {
    utl::error FLW 955 "no routing violation report [file tail $report]"
  }
  set count 0
  set channel [open $report]
  while { [gets $channel line] >= 0 } {
    if { [string match "*violation type*" $line] } {
      incr count
    }
  }
  close $channel
  return $count
}

# Detailed routing of the nets without wires
# Should the router still stop on a wire that it cannot read (DRT-1010) or on
# a pin without access point (DRT-1231), it names the nets in the log first.
# We take those wires off as well and route again.
proc route_changed { report } {
  set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  set arguments [list -output_drc $report -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1]
  set block [ord::get_db_block]
  for { set attempt 1 } { $attempt <= 3 } { incr attempt } {
    file delete $report
    flush stdout
    set offset [expr {[file exists $log] ? [file size $log] : 0}]
    if { ![catch { detailed_route {*}$arguments } message] } {
      return
    }
    flush stdout
    after 2000
    if { ![file exists $log] } {
      error "$message (no log to read the nets from)"
    }
    set channel [open $log]
    seek $channel $offset
    set lines [split [read $channel] \n]
    close $channel
    set nets [dict create]
    foreach line $lines {
      if { [regexp {DRT-1010\].* on net (\S+)} $line -> name] } {
        dict set nets $name 1
      } elseif { [regexp {DRT-1231\]} $line] } {
        foreach token [regexp -all -inline {[^\s(),]+} $line] {
          set inst [$block findInst [lindex [split $token /] 0]]
          if { $inst eq "NULL" } {
            continue
          }
          foreach iterm [$inst getITerms] {
            if { [$iterm getNet] ne "NULL" } {
              dict set nets [[$iterm getNet] getName] 1
            }
          }
        }
      }
    }
    set destroyed 0
    foreach name [dict keys $nets] {
      set net [$block findNet $name]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    if { $destroyed == 0 } {
      error $message
    }
    utl::warn FLW 945 "Detailed routing stopped ($message): $destroyed more nets unrouted, routing again"
  }
  error "detailed routing stopped three times"
}

# Figures before the ECO
source $::env(FASTROUTE_TCL)
set written 0
set antennas_before [check_antennas]
extract $::env(ECO_IN) ${spef}_before
set start [figures]
report_figures "before ECO" $start
set current $start
set guard_file $::env(RESULTS_DIR)/$::env(ECO_SETUP_GUARD_FILE)
set drc_report $::env(REPORTS_DIR)/[file rootname [file tail $::env(ECO_OUT)]]_drc.rpt
set drc 0
set changed_total 0

# Rounds of repair and incremental routing. The first round repairs to the
# margins, and a later one runs only while something still misses.
for { set round 1 } { $round <= $rounds } { incr round } {
  set setup_target [expr {$round == 1 ? $setup_margin : 0}]
  set hold_target [expr {$round == 1 ? $hold_margin : 0}]
  if { [worst $current setup] >= $setup_target && [worst $current hold] >= $hold_target
       && ($mode ne "func" || [electrical $current] == 0) } {
    utl::info FLW 946 "$mode: round $round not needed"
    break
  }

  # State before the edit
  set signatures [dict create]
  foreach net [signal_nets $block] {
    dict set signatures [$net getName] [net_signature $net]
  }
  set states [dict create]
  set statuses [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [instance_state $inst]
    dict set statuses [$inst getName] [$inst getPlacementStatus]
  }

  remove_fillers

  # Parasitics that the repair works on
  # The repair times the nets that it leaves alone on the extraction, and the
  # nets that it adds or changes on the global route's estimate with the
  # fitted wire values (flow/wire_rc.tcl), rerouted globally as it goes. So
  # every net is routed globally in this session, estimated, and the
  # extraction read over the estimate. Repair on the extraction alone had no
  # parasitics for what it changed and fell back on wire-load models
  # (EST-0027): in release 1.3's first round it predicted +0.072 ns at the
  # slow corner, and the extraction after routing read -0.499 ns.
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
  read_spef -corner slow ${::extracted_spef}_slow.spef
  read_spef -corner fast ${::extracted_spef}_fast.spef
  set reread [figures]
  foreach corner $::env(CORNERS) {
    if { abs([dict get $reread setup_$corner] - [dict get $current setup_$corner]) > 0.001 } {
      utl::error FLW 974 [format "%s round %d: the extraction read over the estimate gives %.3f ns at %s, not %.3f" \
        $mode $round [dict get $reread setup_$corner] $corner [dict get $current setup_$corner]]
    }
  }

  # Repair on the extracted parasitics
  # Unlike flow/eco_hold.tcl, the scan ports keep their constants here, so
  # that repair leaves scan_en and scan_mode alone. Buffered again, they were
  # routed anew past the diodes that the flow had placed for them and broke
  # the antenna rule (a ratio of 587 against 200).
  # The repair can stop with RSZ-0074 where a net's global route misses one
  # of its pins (seen on a development build of the top). The round then
  # goes on with placement estimates of the fitted wire values for what it
  # changes, the extraction read over them again. The repair can stop there
  # too, since it still builds some trees from the global routes: the top's
  # setup round at 7fa8e15 stopped twice on u_clocks/_11_, a net of three
  # pins that it had not changed, and holding each net that it stopped on
  # only moved the stop to nets that the repair itself had made. After a
  # second stop the round goes on with what the repair changed until then,
  # and the extraction after routing gives what it reached.
  set repair {
    if { $mode eq "func" } {
      repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
      buffer_macro_outputs sg13g2_buf_4 $cap_margin
    } else {
      set guarded [guard_nets $guard_file]
    }
    if { [worst $current setup] < $setup_margin } {
      repair_timing -setup -setup_margin $setup_margin -verbose
    }
    if { [sta::worst_slack -min] < $hold_margin } {
      repair_timing -hold -hold_margin $hold_margin -verbose
    }
    if { $mode ne "func" } {
      unset_dont_touch $guarded
    }
  }
  if { [catch $repair message] } {
    if { ![string match *RSZ-0074* $message] && ![string match *RSZ-0074* $::errorInfo] } {
      error $message $::errorInfo
    }
    utl::warn FLW 976 "$mode round $round: repair on global-route estimates stopped ($message), repairing on placement estimates"
    if { $mode ne "func" && [info exists guarded] } {
      unset_dont_touch $guarded
    }
    estimate_parasitics -placement
    read_spef -corner slow ${::extracted_spef}_slow.spef
    read_spef -corner fast ${::extracted_spef}_fast.spef
    if { [catch $repair message] } {
      if { ![string match *RSZ-0074* $message] && ![string match *RSZ-0074* $::errorInfo] } {
        error $message $::errorInfo
      }
      if { $mode ne "func" && [info exists guarded] } {
        unset_dont_touch $guarded
      }
      utl::warn FLW 979 "$mode round $round: repair on placement estimates stopped too ($message); the round goes on with what the repair changed"
    }
  }
  set predicted [dict create]
  foreach corner $::env(CORNERS) {
    dict set predicted setup_$corner [sta::worst_slack -max -scene $corner]
    dict set predicted hold_$corner [sta::worst_slack -min -scene $corner]
  }

  # Only new and resized cells move
  # The repair has routed what it changed globally as it went. Global
  # routing follows the cells that legalization moves from here on.
  global_route -start_incremental
  rejoin_pin_diodes
  set locked 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $states $name] && [dict get $states $name] eq [instance_state $inst]
         && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      incr locked
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $statuses $name] } {
      $inst setPlacementStatus [dict get $statuses $name]
    }
  }
  check_placement -verbose

  # Wires off the changed nets and their neighbours' nets
  set edited {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $states $name] || [dict get $states $name] ne [instance_state $inst] } {
      lappend edited $inst
    }
  }
  set changed 0
  foreach net [signal_nets $block] {
    set name [$net getName]
    if { ![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net] } {
      incr changed
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  set neighbours 0
  foreach net [neighbour_nets $block $edited] {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr neighbours
    }
  }
  set unreadable 0
  foreach name $unreadable_names {
    set net [$block findNet $name]
    if { $net ne "NULL" && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr unreadable
    }
  }
  incr changed_total $changed
  utl::info FLW 947 "$mode round $round: $locked cells locked, [llength $edited] cells new or moved, $changed nets changed, $neighbours neighbour nets and $unreadable unreadable wires unrouted"
  if { $changed == 0 && [llength $edited] == 0 } {
    global_route -end_incremental
    filler_placement $::env(FILL_CELLS)
    utl::info FLW 948 "$mode round $round: repair changed nothing"
    break
  }

  # Incremental routing
  global_route -end_incremental
  route_changed $drc_report

  # Every pin over the antenna margin gets a diode, and its net is routed
  # again (flow/pin_diodes.tcl)
  repair_antenna_margin $::env(RUN_LOG_NAME_STEM)_$round [list route_changed $drc_report]

  set drc [drc_count $drc_report]
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  orfs_write_db $::env(ECO_OUT)
  set written 1

  extract $::env(ECO_OUT) ${spef}_round$round
  set current [figures]
  report_figures "after round $round" $current
  # The repair's prediction against the extraction of what routing built
  foreach corner $::env(CORNERS) {
    foreach kind {setup hold} {
      set guess [dict get $predicted ${kind}_$corner]
      set found [dict get $current ${kind}_$corner]
      utl::info FLW 973 [format "%s round %d %s: worst %s predicted %.3f ns, extracted %.3f ns, error %+.3f ns" \
        $mode $round $corner $kind $guess $found [expr {$found - $guess}]]
    }
  }
}

# Nets that no round routed keep the antenna margin too
if { [dict size [antenna_margin_pins $::env(REPORTS_DIR)/antenna_margin_check.rpt $::antenna_ratio_margin]] > 0 } {
  remove_fillers
  repair_antenna_margin $::env(RUN_LOG_NAME_STEM)_end [list route_changed $drc_report]
  set drc [drc_count $drc_report]
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  orfs_write_db $::env(ECO_OUT)
  set written 1
  extract $::env(ECO_OUT) ${spef}_antennas
  set current [figures]
  report_figures "after the antenna margin" $current
}

if { $mode eq "func" } {
  write_setup_guard $guard_file $::env(ECO_SETUP_GUARD)
}
set antennas [check_antennas]
if { !$written } {
  file copy -force $::env(ECO_IN) $::env(ECO_OUT)
}

# Summary and verdict
utl::info FLW 949 [format "%s: worst setup %.3f -> %.3f ns, worst hold %.3f -> %.3f ns, slew %d -> %d, capacitance %d -> %d, fanout %d -> %d, %d nets changed, %d routing violations, antenna violations %d -> %d" \
  $mode [worst $start setup] [worst $current setup] [worst $start hold] [worst $current hold] \
  [dict get $start slew] [dict get $current slew] [dict get $start capacitance] [dict get $current capacitance] \
  [dict get $start fanout] [dict get $current fanout] $changed_total $drc $antennas_before $antennas]
# Slack and electrical misses that two rounds leave are reported and left to
# sign-off, so that the level still reaches its GDS and every check runs on
# it. A routing fault or any antenna violation stops the flow.
set misses {}
if { [worst $current setup] < 0 } {
  lappend misses "setup"
}
if { [worst $current hold] < 0 } {
  lappend misses "hold"
}
if { [electrical $current] > 0 } {
  lappend misses "electrical rules"
}
if { [llength $misses] > 0 } {
  utl::warn FLW 960 "$mode: ECO on the routed database leaves misses for sign-off ([join $misses {, }])"
}
set failures {}
if { $drc > 0 } {
  lappend failures "routing"
}
if { $antennas > 0 } {
  lappend failures "antenna rules"
}
if { [llength $failures] > 0 } {
  utl::error FLW 950 "$mode: ECO on the routed database leaves violations ([join $failures {, }])"
}
