# Setup repair on the placed design

# The flow's detailed placement step reads the platform's wire values after
# the design is loaded; every estimate here takes the fitted ones again.
source $::env(LAYER_PARASITICS_FILE)

# Global placement cannot be timing driven on this kit once scan flops are in
# (GPL_TIMING_DRIVEN = 0), so setup is repaired here with ideal clocks. Hold
# is left to the step after the clock tree.
# Scan enable tree
# The SDC holds scan_en at 0, so the placement's repair left its net, which
# reaches every flop's SCE, unbuffered (31 ns of slew in the partition). The
# constant is lifted while the design is repaired again. The kept clock gates'
# test enables can't take a buffer in front of them, so they stay on the
# port's own net.
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
set kept_pins {}
foreach iterm [$scan_enable getITerms] {
  set inst [$iterm getInst]
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
    $iterm disconnect
    $inst setDoNotTouch 1
    lappend kept_pins $iterm
  }
}
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
foreach iterm $kept_pins {
  set inst [$iterm getInst]
  $inst setDoNotTouch 0
  $iterm connect $scan_enable
  $inst setDoNotTouch 1
}

estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
source $::env(FLOW_DIR)/supply_connect.tcl
estimate_parasitics -placement
report_tns
report_wns
