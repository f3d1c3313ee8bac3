# Positioning reference processor top prp: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 26000

[limits]
ir_drop_pct = 1.25

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 4.0

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_host"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk_smp"]
modes = ["func"]
period_ns = 32.552
uncertainty_ns = [0.05, 0.65]

[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.8]

[[timing.port]]
name = ["fe_*"]
modes = ["func"]
input_ns = [0.0, 14.6]

[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_occasion_cycles"
max = 60000

[[goal]]
figure = "bench_pass_cycles"
max = 2200

# Outline fixed at RTL freeze: 3,008.64 um by 2,007.18 um (3:2), from 52% in the partitions and 50% at the top
[[goal]]
figure = "die_area_um2"
min = 6038800
max = 6038900
