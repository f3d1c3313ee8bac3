# Root clock gate beside the clock pin
# Left to the placer, the gate sat in the middle of the partition, and the
# 1 mm of wire from the pin to it (0.15 pF) stayed on the top's tree, which
# runs in idle. Beside the pin that wire lies below the gate and stops with it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set gate [$block findInst u_clock_gate/u_cell]
set clock_pin [lindex [[$block findBTerm clk_core] getBPins] 0]
set site [ord::microns_to_dbu 0.48]
set gate_x [expr {[$core xMin] + int(ceil(([[$clock_pin getBBox] xMin] - [$core xMin]) / double($site))) * $site}]
$gate setOrient R0
$gate setLocation $gate_x [$core yMin]
$gate setPlacementStatus FIRM
utl::info FLW 947 [format "root clock gate at (%.2f, %.2f), beside the clock pin" \
  [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns [$core yMin]]]

# Driver of the gated clock
# The gate (sg13g2_slgcp_1) cannot drive that wire itself, and the tree
# builder left it to the gate: the partition's latency rose by 0.8 ns to
# 2.78 ns. A kept sg13g2_buf_16 beside the gate drives the gated clock.
set gated_net [[$gate findITerm GCLK] getNet]
set driver [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clock_gate_driver]
set driven_net [odb::dbNet_create $block clk_gated_driven]
$driven_net setSigType CLOCK
foreach iterm [$gated_net getITerms] {
  if { [$iterm isInputSignal] } {
    $iterm disconnect
    $iterm connect $driven_net
  }
}
[$driver findITerm A] connect $gated_net
[$driver findITerm X] connect $driven_net
$driver setOrient R0
$driver setLocation [expr {$gate_x + [[$gate getMaster] getWidth]}] [$core yMin]
$driver setPlacementStatus FIRM
global_connect
$driver setDoNotTouch 1

source $::env(FLOW_DIR)/post_pdn.tcl
