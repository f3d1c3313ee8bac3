include = "signoff/prp.limits.toml"
design = "designs/prp.json"

[files]
synth = "build/prp/results/ihp-sg13g2/prp/base/1_2_yosys.v"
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

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_corr*.rst_core_n"]
modes = ["func"]
reason = "each partition synchronizes rst_core_n on its own ungated front end, checked at the partition level"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_smp_n", "rst_host_n"]
modes = ["func"]
reason = "asynchronous resets, each released through its domain's two-stage prp_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_timebase.time_gray_q*", "u_timebase.time_smp[31]*"]
reason = "Gray-coded sample time base, one two-stage synchronizer a bit (its top bit equals the binary count's)"

[[crossing]]
scheme = "synchroniser"
from = ["u_timebase.tx_toggle_q*", "u_capture.half_full_toggle*", "u_replay.half_release_toggle*", "u_config.cap_cfg_req_toggle*", "u_capture.cap_cfg_ack_toggle*"]
reason = "event toggles: transmit stamp, captured half full and released, capture settings request and acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_link.in_write_gray_q*", "u_host_link.in_read_gray_q*", "u_host_link.out_write_gray_q*", "u_host_link.out_read_gray_q*", "u_host_link.core_ready_q*"]
reason = "Gray-coded FIFO pointers of the host link and the core side's ready level"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocks.u_smp_reset_link.*", "u_clocks.u_host_reset_link.*"]
reason = "four-phase request and acknowledge levels of the reset links"

[[crossing]]
scheme = "qualified"
from = ["u_timebase.tx_stamp_smp_q*"]
reason = "transmit stamp held from its event until the core takes it at the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_capture.half_start_time*"]
reason = "start time of a captured half, held until replay takes it at the synchronized half-full toggle"

[[crossing]]
scheme = "qualified"
from = ["u_config.cap_cfg_data*"]
reason = "capture settings held until the sample side takes them at the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_host_link.in_words_q*", "u_host_link.out_words_q*"]
reason = "FIFO words in flip-flops, read only below the synchronized Gray write pointer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; functional mode holds scan_en low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clock branches of different latency"
