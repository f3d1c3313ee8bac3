# Core clock balance of the top in functional mode
source $::env(FLOW_DIR)/prp/clock_balance.tcl

# Clock ports and root multiplexers
# Each clock port drives a wire of 1 to 3.5 mm to its root multiplexers, and
# each multiplexer (a kept sg13g2_mux2_2) drives the wire to the tree's root
# buffer, which cost 0.7 ns at the slow corner. A strong buffer at each pin
# and at each multiplexer's output takes those wires off the weak drivers.
set block [ord::get_db_block]
foreach port {clk_core clk_smp clk_host clk_scan} {
  set pin [$block findBTerm $port]
  buffer_net_at [$pin getNet] [[lindex [$pin getBPins] 0] getBBox] sg13g2_buf_16
}
foreach mux {u_clocks/u_core_clock_mux/u_cell u_clocks/u_smp_clock_mux/u_cell u_clocks/u_host_clock_mux/u_cell} {
  set inst [$block findInst $mux]
  buffer_net_at [[$inst findITerm X] getNet] [$inst getBBox] sg13g2_buf_16
}

# Branches that run in idle
# They are sized down before any delay is chosen, since a smaller buffer is
# slower: sized down after the delay, the free branch's latest register came
# 0.37 ns later and set the window for the whole domain.
# The port buffers and the core trunk above the gates and the partitions'
# pins run in idle too, and the tree builder made them all sg13g2_buf_16.
set block [ord::get_db_block]
rebuild_branch [[[$block findInst u_clocks/u_core_free_gate/u_cell] findITerm GCLK] getNet] 8 sg13g2_buf_2
downsize_branch [[[$block findInst u_clocks/u_core_free_gate/u_cell] findITerm GCLK] getNet] 0.18
foreach mux {u_clocks/u_core_clock_mux/u_cell u_clocks/u_smp_clock_mux/u_cell u_clocks/u_host_clock_mux/u_cell} {
  downsize_branch [[[$block findInst $mux] findITerm X] getNet] 0.18
}
foreach port {clk_core clk_smp clk_host} {
  downsize_branch [[$block findBTerm $port] getNet] 0.18
}

# Balancing delay of the top's core branches
# The tree builder balances the partitions' pins with the top's registers and
# inserts no delay for the partitions' own tree. The delay goes in at the head
# of the gated and the free branch, below the wake gate, so that it stops
# with the branch.
# The free branch gets its delay from the window balance below, as one sized
# delay below its gate, so that its scattered leaves, which run in idle, need
# no cell of their own.
estimate_parasitics -placement
delay_branch u_clocks/u_core_wake_gate/u_cell [partition_arrival] 0.5 sg13g2_dlygate4sd3_1

# Window balance
# Every top register of the core domain is brought within 0.45 ns of the
# latest sink, and each partition's earliest register within its own span
# (0.54 ns behind the pin) of it, with 0.03 ns to spare. A gated unit or a
# pair of partition pins whose sinks are all early gets one sized delay below
# its gate or on its trunk, and the registers left early one sized delay on
# their leaf (flow/prp/clock_balance.tcl). The flat domain then spans the
# partition's 0.54 ns and up to 0.1 ns of overshoot, and the estimate's error
# spreads the top's registers by about 0.07 ns more once routed, within the
# 0.7 ns skew limit.
# The host and sample domains get the same, since their free registers hang
# on the root while the gated ones sit below a gate and its tree. The host's
# registers on port paths keep a window of 0.25 ns, because they must lie
# within 0.3 ns of its mean. The rest of the domain, its free branch among
# them, gets the sample domain's window, which its own paths need.
# The core free branch reaches two fences 700 um apart, and one delay below
# its gate drove both (a buf_8 on 807 um of wire, fifth review F2): each
# fence gets a delay of its own.
set ::balance_split_nets [list [[[[$block findInst u_clocks/u_core_free_gate/u_cell] findITerm GCLK] getNet] getName]]
balance_tree core_clk 0.45 0.03 0.2
set ::balance_split_nets {}
balance_tree host_clk 0.55 0.03 0.2 host_* 0.25
balance_tree smp_clk 0.55 0.03 0.2

estimate_parasitics -placement
