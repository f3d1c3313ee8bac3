# Timing ECO on the routed database, one mode a session
#
#   ECO_MODE   func or shift: which constraints this session reads
#   ECO_IN     database to read, in RESULTS_DIR (without .odb)
#   ECO_OUT    database to write, in RESULTS_DIR (without .odb)
#   ECO_HOLD_MARGIN  hold margin in ns on the extracted parasitics
#
# Extracts the routed database with the kit's OpenRCX rules and reports the
# worst setup and hold slack of each corner. Where hold misses the margin or
# setup is negative, it removes the fill, repairs on the extracted
# parasitics, places only new and resized cells (the others are locked),
# routes the changed nets globally again, and routes every net again in
# detail on its guide, then puts the fill back. The mode's constraints cannot
# be taken out of a session again, so each mode has its own session.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(RESULTS_DIR)/$::env(ECO_IN).odb
source $::env(PLATFORM_DIR)/setRC.tcl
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
port_hold_margin 0.2

set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/$::env(ECO_OUT)_$mode.spef

proc extract { spef } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

proc slack_summary { label } {
  foreach name $::env(CORNERS) {
    utl::info FLW 930 [format "%s %s: worst setup %.3f ns, worst hold %.3f ns" $label $name \
      [sta::worst_slack -max -scene $name] [sta::worst_slack -min -scene $name]]
  }
}

extract $spef
slack_summary "$mode before ECO"
set worst_hold [sta::worst_slack -min]
set worst_setup [sta::worst_slack -max]
source $::env(FASTROUTE_TCL)

if { $worst_hold >= $margin && $worst_setup >= 0 } {
  utl::info FLW 931 "$mode: hold and setup met on the extracted database, no ECO"
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
  exit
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
global_route -start_incremental
estimate_parasitics -global_routing
# Nets the edit leaves alone keep their extracted parasitics
read_spef $spef
if { $worst_setup < 0 } {
  repair_timing -setup -verbose
}
repair_timing -hold -hold_margin $margin -verbose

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

# The detailed router reads an existing wire as a net still to route along
# its guide (on this database, every net: 96,000 violations in a first try),
# and stops on wires that end in an extended point at an off-grid pin
# (DRT-1010). So every signal wire goes, the guides stay, and incremental
# global routing gives the nets whose pins changed or moved new guides.
set changed 0
set wires 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $before $name] || [dict get $before $name] ne [net_signature $net] } {
    incr changed
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr wires
  }
}
utl::info FLW 932 "$mode: $locked cells locked, $changed nets changed, $wires wires to route again"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_${mode}_drc.rpt -verbose 1]
if { [env_var_exists_and_non_empty OR_SEED] } {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
if { ![design_is_routed] } {
  error "$mode ECO: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
source $::env(FLOW_DIR)/supply_connect.tcl
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_${mode}_antennas.log

extract $spef
slack_summary "$mode after ECO"
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
