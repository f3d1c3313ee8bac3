# Timing ECO on the routed database, one mode a session
#
#   ECO_MODE   func or shift: which constraints this session reads
#   ECO_IN     database to read, in RESULTS_DIR (without .odb)
#   ECO_OUT    database to write, in RESULTS_DIR (without .odb)
#   ECO_HOLD_MARGIN  hold margin in ns on the extracted parasitics
#   ECO_SETUP_MARGIN setup margin in ns on the extracted parasitics
#   ECO_SETUP_GUARD  functional setup slack in ns below which the shift
#                    session leaves a net alone
#   ECO_SETUP_GUARD_FILE  list of those nets, in RESULTS_DIR
#
# Extracts the routed database with the kit's OpenRCX rules and reports the
# worst setup and hold slack of each corner. It repairs slew, capacitance
# and fanout in the functional session, and where hold or setup misses its
# margin, it repairs on the extracted parasitics, places only new
# and resized cells (the others are locked) and routes the changed nets
# globally again. The fill comes out, and the flow's route step routes the
# result in detail. The mode's constraints cannot
# be taken out of a session again, so each mode has its own session.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(RESULTS_DIR)/$::env(ECO_IN).odb
source $::env(LAYER_PARASITICS_FILE)
source $::env(FLOW_DIR)/pin_diodes.tcl
set_dont_use $::env(DONT_USE_CELLS)

set mode $::env(ECO_MODE)
set margin $::env(ECO_HOLD_MARGIN)
set ::clock_tree_built 1
if { $mode eq "func" } {
  source $::env(PRP_SDC_FILE)
} else {
  source $::env(PRP_SHIFT_SDC_FILE)
}
set_propagated_clock [all_clocks]
# Port registers keep the flow's extra hold margin for the other level's tree
source $::env(FLOW_DIR)/port_hold.tcl
port_hold_margin $::env(PORT_HOLD_MARGIN_ROUTED)

set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/$::env(ECO_OUT)_$mode

# The kit's extraction rules are nominal, so the slow corner reads 12% more
# capacitance and the fast corner 12% less, as sign-off reads them. On
# nominal parasitics the top's setup read 0.22 ns better than sign-off's.
proc extract { spef } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef ${spef}_slow.spef
  adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
  write_spef ${spef}_fast.spef
  read_parasitics $spef
}

proc read_parasitics { spef } {
  read_spef -corner slow ${spef}_slow.spef
  read_spef -corner fast ${spef}_fast.spef
}

# Slew, capacitance and fanout, with the scan ports' constants lifted, since
# repair leaves a net under case analysis alone (3.8 ns of slew on the top's
# scan_mode). The kept clock cells on those nets are freed for the repair, so
# that their test and select pins get buffers too: left on the port's own
# net, the top's 43 gates gave scan_en 2.99 ns of slew and 210 antenna
# diodes. Their masters are checked afterwards, since they must stay as
# written.
proc repair_electrical {} {
  set block [ord::get_db_block]
  set ports {}
  set kept {}
  foreach name {scan_en scan_mode} {
    set bterm [$block findBTerm $name]
    if { $bterm eq "NULL" } {
      continue
    }
    lappend ports $name
    # The port's own net, and the net behind its input buffer, which
    # buffer_inputs has put in front of every load
    set nets [list [$bterm getNet]]
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if { [string match input_buffer_* [$inst getName]] && [[$inst findITerm X] getNet] ne "NULL" } {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { [$inst isDoNotTouch] } {
          $inst setDoNotTouch 0
          lappend kept [list $inst [$inst getMaster]]
        }
      }
    }
    unset_case_analysis [get_ports $name]
  }
  # Estimated once the netlist is set, since repair stops on parasitics
  # older than the last edit (EST-0104). Sign-off reads 12% more capacitance
  # at the slow corner than this session estimates, hence the margins.
  estimate_parasitics -placement
  repair_design -slew_margin 15 -cap_margin 15 -verbose
  foreach name $ports {
    set_case_analysis 0 [get_ports $name]
  }
  foreach pair $kept {
    lassign $pair inst master
    if { [$inst getMaster] ne $master } {
      utl::warn FLW 937 "[$inst getName] resized by repair, set back to [$master getName]"
      $inst swapMaster $master
    }
    $inst setDoNotTouch 1
  }
}

proc slack_summary { label } {
  foreach name $::env(CORNERS) {
    utl::info FLW 930 [format "%s %s: worst setup %.3f ns, worst hold %.3f ns" $label $name \
      [sta::worst_slack -max -scene $name] [sta::worst_slack -min -scene $name]]
  }
}

# Nets on functional paths with little setup slack. The shift-mode session
# cannot see functional setup, and in a first try its hold buffers on the
# descriptor inputs took 0.75 ns from their functional setup slack, so the
# functional session lists these nets and the shift session leaves them alone.
set guard_file $::env(RESULTS_DIR)/$::env(ECO_SETUP_GUARD_FILE)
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
  utl::info FLW 933 "[dict size $nets] nets on functional paths within $guard ns of setup written to [file tail $file]"
}

proc guard_nets { file } {
  if { ![file exists $file] } {
    utl::error FLW 934 "no functional setup guard [file tail $file]: run the functional session first"
  }
  set guarded {}
  foreach name [split [string trim [read [open $file]]] \n] {
    set net [get_nets -quiet $name]
    if { $net ne "" } {
      lappend guarded $net
    }
  }
  set_dont_touch $guarded
  utl::info FLW 935 "[llength $guarded] nets held from repair for functional setup"
  return $guarded
}

# Pins and places of every net and every instance before the edit
proc net_signature { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@$x,$y,[$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  dict set before [$net getName] [net_signature $net]
}
set masters [dict create]
set statuses [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}

remove_fillers

# Input buffers
# Placement buffers no port under case analysis, so the top's scan_in ports
# that feed the partitions' chains met the partitions' pins directly. Each
# input port whose loads are not all buffers, hold delay cells or diodes gets
# a buffer at its pin, except the clock ports. Loads on kept clock cells move
# behind it too, since sign-off wants a buffer at every port that switches
# and the top's host_in_valid meets its wake and port gates. Counting the
# delay cells as logic put a second buffer on 61 of the partition's inputs
# and cost their paths 0.1 ns of setup.
proc buffer_inputs {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"
         || [string match clk_* [$bterm getName]] } {
      continue
    }
    set loads [$net getITerms]
    set bare 0
    foreach iterm $loads {
      set cell [[[$iterm getInst] getMaster] getName]
      if { ![string match sg13g2_buf_* $cell] && ![string match sg13g2_dlygate* $cell]
           && ![string match sg13g2_antenna* $cell] } {
        set bare 1
      }
    }
    if { !$bare || [llength $loads] == 0 } {
      continue
    }
    set name input_buffer_[regsub -all {[][]} [$bterm getName] _]
    set buffer [odb::dbInst_create $block $master $name]
    set driven [odb::dbNet_create $block ${name}_net]
    # A kept clock gate's enable (host_in_valid) moves behind the buffer too
    foreach iterm $loads {
      set inst [$iterm getInst]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $driven
      $inst setDoNotTouch $kept
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $driven
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr count
  }
  utl::info FLW 936 "Buffered $count input ports"
}

# Electrical repair runs first, on placement parasitics, and timing repair
# then on the extracted ones
estimate_parasitics -placement
if { $mode eq "func" } {
  buffer_inputs
  repair_electrical
}

extract $spef
slack_summary "$mode before ECO"
set worst_hold [sta::worst_slack -min]
set worst_setup [sta::worst_slack -max]
set setup_margin $::env(ECO_SETUP_MARGIN)
if { $worst_hold >= $margin && $worst_setup >= $setup_margin } {
  utl::info FLW 931 "$mode: hold and setup met on the extracted database"
}

if { $mode eq "shift" } {
  set guarded [guard_nets $guard_file]
}
if { $worst_setup < $setup_margin } {
  repair_timing -setup -setup_margin $setup_margin -verbose
}
if { $worst_hold < $margin } {
  repair_timing -hold -hold_margin $margin -verbose
}
if { $mode eq "shift" } {
  unset_dont_touch $guarded
}

# A repair that buffered the net of a pin with a diode can have left the
# diode behind
rejoin_pin_diodes

# Only new and resized cells move
set locked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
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

# The shift session, the last, takes every signal wire off and routes the
# level globally again, and the flow's own route step then routes it in
# detail. Detailed routing in this session left 5,000 minimum-area errors on
# Metal2 that it did not report itself, and on a database read back it also
# stops on wires that end in an extended point at an off-grid pin
# (DRT-1010).
set changed 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $before $name] || [dict get $before $name] ne [net_signature $net] } {
    incr changed
  }
  if { $mode eq "shift" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 932 "$mode: $locked cells locked, $changed nets changed"
if { $mode eq "shift" } {
  source $::env(FASTROUTE_TCL)
  global_route -congestion_report_file $::env(REPORTS_DIR)/5_5_eco_congestion.rpt -verbose
}

if { $mode eq "func" } {
  write_setup_guard $guard_file $::env(ECO_SETUP_GUARD)
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
