# Timing view and abstract LEF of the partition, one corner a session

# With several corners loaded, every view gets the slow corner's clock to
# output, which hides hold misses at the top. The flow therefore runs this
# once for each corner, with CORNERS naming that corner alone.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(VIEW_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(LAYER_PARASITICS_FILE)

# The view constraints set no driver, load or derate, so that the top's own
# apply to the view.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC_FILE)
set spef $::env(RESULTS_DIR)/$stage.spef
if { [file exists $spef] } {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
file mkdir $::env(VIEWS_DIR)
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef

# Obstructions over the whole outline
# The abstract's obstructions end at the outermost routed shape, so their
# edges moved with each route of the partition, and with them the top's
# synthesis. They are widened to the outline on every layer they cover.
set lef $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
set file [open $lef]
set text [read $file]
close $file
set die [[ord::get_db_block] getDieArea]
set outline [format "RECT  %g %g %g %g ;" [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set start [string first "  OBS" $text]
set obstructions [string range $text $start end]
regsub -all {RECT [^;]*;} $obstructions $outline obstructions
set file [open $lef w]
puts -nonewline $file "[string range $text 0 [expr {$start - 1}]]$obstructions"
close $file
