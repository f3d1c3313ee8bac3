include = "signoff/prp.limits.toml"
design = "designs/prp.json"

[files]
synth = "build/prp/results/ihp-sg13g2/prp/base/1_synth.v"
odb = "build/prp/results/ihp-sg13g2/prp/base/6_final.odb"
gds = "build/prp/results/ihp-sg13g2/prp/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/prp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prp_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "prp_corr"
lef = "build/prp_corr/views/prp_corr.lef"
gds = "build/prp_corr/results/ihp-sg13g2/prp_corr/base/6_final.gds"
lib = { slow = "build/prp_corr/views/prp_corr_slow.lib", typical = "build/prp_corr/views/prp_corr_typ.lib", fast = "build/prp_corr/views/prp_corr_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; functional mode holds scan_en low"
