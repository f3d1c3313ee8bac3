include = "signoff/prp_corr.limits.toml"
design = "designs/prp_corr.json"

[files]
synth = "build/prp_corr/results/ihp-sg13g2/prp_corr/base/1_2_yosys.v"
odb = "build/prp_corr/results/ihp-sg13g2/prp_corr/base/6_final.odb"
gds = "build/prp_corr/results/ihp-sg13g2/prp_corr/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/prp_corr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prp_corr_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; functional mode holds scan_en low"

# Port budgets derived from the top's clock plan (doc/plan.rst)
[[timing.port]]
name = ["bc_*", "pass_*", "hyp_*", "prof_*", "busy"]
input_ns = [-0.3, 2.5]
output_ns = [-0.4, 2.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [-0.7, 2.5]

[[timing.port]]
name = ["rst_core_n", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [-0.6, 20.0]
output_ns = [-0.7, 20.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asynchronous reset, released through the two-stage prp_reset_sync on the ungated front end"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clock branches of different latency"
