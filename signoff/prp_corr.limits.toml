# Correlator partition prp_corr: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 1.25

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 4.0

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.8]

[[goal]]
figure = "bench_pass_cycles"
max = 2200

# Outline fixed at RTL freeze: 1,474.56 um by 721.98 um, from 52% utilization
[[goal]]
figure = "die_area_um2"
min = 1064550
max = 1064650
