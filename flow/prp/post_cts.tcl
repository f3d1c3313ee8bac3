# Core clock balance of the top in functional mode
source $::env(FLOW_DIR)/prp/clock_balance.tcl

# The tree builder balances the top's registers to the partitions' longest
# latency and leaves about 0.7 ns between its own earliest and latest
# leaves. Early leaves, the partitions' pins among them, are delayed until
# every register of the core domain, flat, lies within 0.55 ns of the latest.
balance_leaves core_clk 0.55 4

estimate_parasitics -placement
