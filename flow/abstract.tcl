# Timing view and abstract LEF of the placed partition, one corner a session

# With several corners loaded, every view gets the slow corner's clock to
# output, which hides hold misses at the top. The flow therefore runs this
# once for each corner, with CORNERS naming that corner alone.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The view constraints leave scan_mode and scan_en free and set no driver, so
# one view serves both of the top's modes and the top's own drivers apply.
read_sdc $::env(VIEW_SDC_FILE)
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
