include = "signoff/prp_corr.limits.toml"
design = "designs/prp_corr.json"

[files]
synth = "build/prp_corr/results/ihp-sg13g2/prp_corr/base/1_synth.v"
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
