// Positioning reference processor top
module prp (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic [11:0] fe_i,
  input  logic [11:0] fe_q,
  input  logic        fe_valid,
  input  logic        fe_symbol_start,
  input  logic        fe_tx_event,

  input  logic        clk_host,
  input  logic        rst_host_n,
  input  logic [31:0] host_in_data,
  input  logic        host_in_valid,
  output logic        host_in_ready,
  output logic [31:0] host_out_data,
  output logic        host_out_valid,
  input  logic        host_out_ready,

  input  logic        clk_scan,
  input  logic        scan_mode,
  input  logic        scan_en,
  // The top's own chain inputs have no load until the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0] scan_out
);

  import prp_pkg::*;

  // Clocks and resets
  logic core_clk;
  logic core_free_clk;
  logic core_wake_clk;
  logic core_warm;
  logic link_core_active;
  logic time_core_active;
  logic smp_clk;
  logic host_clk;
  logic core_rst_n;
  logic smp_rst_n;
  logic host_rst_n;
  logic smp_link_hold_smp;
  logic smp_link_hold_core;
  logic host_link_hold_host;
  logic host_link_hold_core;
  logic capture_clk_en;
  logic replay_clk_en;
  logic config_clk_en;
  logic first_path_clk_en;
  logic ranging_clk_en;
  logic report_clk_en;
  logic capture_gclk;
  logic replay_gclk;
  logic config_gclk;
  logic first_path_gclk;
  logic ranging_gclk;
  logic report_gclk;

  prp_clocks u_clocks (
    .clk_core            (clk_core),
    .clk_smp             (clk_smp),
    .clk_host            (clk_host),
    .clk_scan            (clk_scan),
    .rst_core_n          (rst_core_n),
    .rst_smp_n           (rst_smp_n),
    .rst_host_n          (rst_host_n),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .capture_clk_en      (capture_clk_en),
    .replay_clk_en       (replay_clk_en),
    .config_clk_en       (config_clk_en),
    .first_path_clk_en   (first_path_clk_en),
    .ranging_clk_en      (ranging_clk_en),
    .report_clk_en       (report_clk_en),
    .link_core_active    (link_core_active),
    .time_core_active    (time_core_active),
    .core_clk            (core_clk),
    .core_free_clk       (core_free_clk),
    .core_wake_clk       (core_wake_clk),
    .core_warm           (core_warm),
    .smp_clk             (smp_clk),
    .host_clk            (host_clk),
    .capture_gclk        (capture_gclk),
    .replay_gclk         (replay_gclk),
    .config_gclk         (config_gclk),
    .first_path_gclk     (first_path_gclk),
    .ranging_gclk        (ranging_gclk),
    .report_gclk         (report_gclk),
    .core_rst_n          (core_rst_n),
    .smp_rst_n           (smp_rst_n),
    .host_rst_n          (host_rst_n),
    .smp_link_hold_smp   (smp_link_hold_smp),
    .smp_link_hold_core  (smp_link_hold_core),
    .host_link_hold_host (host_link_hold_host),
    .host_link_hold_core (host_link_hold_core)
  );

  // Sample time base
  logic [31:0] time_smp;
  logic [31:0] time_core;
  logic [31:0] tx_stamp;
  logic        tx_stamp_valid;
  logic [7:0]  epoch;

  prp_timebase u_timebase (
    .smp_clk        (smp_clk),
    .smp_rst_n      (smp_rst_n),
    .smp_hold       (smp_link_hold_smp),
    .fe_tx_event    (fe_tx_event),
    .core_free_clk  (core_free_clk),
    .core_wake_clk  (core_wake_clk),
    .core_rst_n     (core_rst_n),
    .core_hold      (smp_link_hold_core),
    .core_active    (time_core_active),
    .scan_en        (scan_en),
    .time_smp       (time_smp),
    .time_core      (time_core),
    .tx_stamp       (tx_stamp),
    .tx_stamp_valid (tx_stamp_valid),
    .epoch          (epoch)
  );

  // Capture
  logic [15:0] cap_cfg_data;
  logic        cap_cfg_req_toggle;
  logic        cap_cfg_ack_toggle;
  logic [1:0]  cap_wr_enable;
  logic [8:0]  cap_wr_addr;
  logic [31:0] cap_wr_data;
  logic [1:0]  half_full_toggle;
  logic [1:0]  half_release_toggle;
  logic [31:0] half_start_time0;
  logic [31:0] half_start_time1;

  prp_capture u_capture (
    .smp_clk             (smp_clk),
    .capture_gclk        (capture_gclk),
    .smp_rst_n           (smp_rst_n),
    .smp_hold            (smp_link_hold_smp),
    .capture_clk_en      (capture_clk_en),
    .fe_i                (fe_i),
    .fe_q                (fe_q),
    .fe_valid            (fe_valid),
    .fe_symbol_start     (fe_symbol_start),
    .time_smp            (time_smp),
    .cap_cfg_data        (cap_cfg_data),
    .cap_cfg_req_toggle  (cap_cfg_req_toggle),
    .cap_cfg_ack_toggle  (cap_cfg_ack_toggle),
    .cap_wr_enable       (cap_wr_enable),
    .cap_wr_addr         (cap_wr_addr),
    .cap_wr_data         (cap_wr_data),
    .half_full_toggle    (half_full_toggle),
    .half_start_time0    (half_start_time0),
    .half_start_time1    (half_start_time1),
    .half_release_toggle (half_release_toggle)
  );

  // Capture buffer
  logic [1:0]  cap_rd_enable;
  logic [8:0]  cap_rd_addr;
  logic [31:0] cap_rd_data0;
  logic [31:0] cap_rd_data1;

  prp_sram_2p_512x32 u_cap_ram0 (
    .write_clk    (capture_gclk),
    .write_enable (cap_wr_enable[0]),
    .write_addr   (cap_wr_addr),
    .write_data   (cap_wr_data),
    .read_clk     (replay_gclk),
    .read_enable  (cap_rd_enable[0]),
    .read_addr    (cap_rd_addr),
    .read_data    (cap_rd_data0),
    .scan_mode    (scan_mode)
  );

  prp_sram_2p_512x32 u_cap_ram1 (
    .write_clk    (capture_gclk),
    .write_enable (cap_wr_enable[1]),
    .write_addr   (cap_wr_addr),
    .write_data   (cap_wr_data),
    .read_clk     (replay_gclk),
    .read_enable  (cap_rd_enable[1]),
    .read_addr    (cap_rd_addr),
    .read_data    (cap_rd_data1),
    .scan_mode    (scan_mode)
  );

  // Host link
  logic [31:0] in_word;
  logic        in_valid;
  logic        in_ready;
  logic [31:0] out_word;
  logic        out_valid;
  logic        out_ready;

  prp_host_link u_host_link (
    .host_clk       (host_clk),
    .host_rst_n     (host_rst_n),
    .host_hold      (host_link_hold_host),
    .host_in_data   (host_in_data),
    .host_in_valid  (host_in_valid),
    .host_in_ready  (host_in_ready),
    .host_out_data  (host_out_data),
    .host_out_valid (host_out_valid),
    .host_out_ready (host_out_ready),
    .core_free_clk  (core_free_clk),
    .core_wake_clk  (core_wake_clk),
    .core_rst_n     (core_rst_n),
    .core_hold      (host_link_hold_core),
    .core_warm      (core_warm),
    .core_active    (link_core_active),
    .in_word        (in_word),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .out_word       (out_word),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .scan_en        (scan_en)
  );

  // Configuration
  logic [3:0]  occ_peers;
  logic [1:0]  occ_slot_bank;
  logic        occ_accumulate;
  logic [63:0] occ_hyp_steps;
  logic [7:0]  threshold_factor;
  logic [15:0] cal_offset;
  logic        occ_captured;
  logic        occ_start;
  logic        occ_refs_free;
  logic        occ_done;
  logic        occ_lost;
  logic        ref_wr_valid;
  logic        ref_wr_ready;
  logic [9:0]  ref_wr_addr;
  logic [31:0] ref_wr_data;
  logic        peer_wr_valid;
  logic        peer_wr_ready;
  logic [5:0]  peer_wr_slot;
  logic [63:0] peer_wr_data;
  logic        reg_rd_valid;
  logic        reg_rd_ready;
  logic [7:0]  reg_rd_addr;
  logic [31:0] reg_rd_data;
  logic        lost_valid;
  logic [9:0]  lost_pending;
  logic        reg_rd_after_lost;
  logic        load_pending;
  logic        lost_ready;
  logic [1:0]  lost_reason;
  logic        occasion_running;
  logic [PARTITIONS-1:0] corr_busy;

  prp_config u_config (
    .core_clk           (core_free_clk),
    .config_gclk        (config_gclk),
    .core_rst_n         (core_rst_n),
    .config_clk_en      (config_clk_en),
    .host_hold          (host_link_hold_core),
    .smp_hold           (smp_link_hold_core),
    .in_word            (in_word),
    .in_valid           (in_valid),
    .in_ready           (in_ready),
    .cap_cfg_data       (cap_cfg_data),
    .cap_cfg_req_toggle (cap_cfg_req_toggle),
    .cap_cfg_ack_toggle (cap_cfg_ack_toggle),
    .occ_peers          (occ_peers),
    .occ_slot_bank      (occ_slot_bank),
    .occ_accumulate     (occ_accumulate),
    .occ_hyp_steps      (occ_hyp_steps),
    .threshold_factor   (threshold_factor),
    .cal_offset         (cal_offset),
    .occ_captured       (occ_captured),
    .occ_start          (occ_start),
    .occ_refs_free      (occ_refs_free),
    .occ_done           (occ_done),
    .occ_lost           (occ_lost),
    .occasion_running   (occasion_running),
    .load_pending       (load_pending),
    .ref_wr_valid       (ref_wr_valid),
    .ref_wr_ready       (ref_wr_ready),
    .ref_wr_addr        (ref_wr_addr),
    .ref_wr_data        (ref_wr_data),
    .peer_wr_valid      (peer_wr_valid),
    .peer_wr_ready      (peer_wr_ready),
    .peer_wr_slot       (peer_wr_slot),
    .peer_wr_data       (peer_wr_data),
    .reg_rd_valid       (reg_rd_valid),
    .reg_rd_ready       (reg_rd_ready),
    .reg_rd_addr        (reg_rd_addr),
    .reg_rd_data        (reg_rd_data),
    .reg_rd_after_lost  (reg_rd_after_lost),
    .lost_valid         (lost_valid),
    .lost_ready         (lost_ready),
    .lost_reason        (lost_reason),
    .lost_pending       (lost_pending),
    .epoch              (epoch),
    .tx_stamp_valid     (tx_stamp_valid),
    .time_core          (time_core),
    .corr_busy          (corr_busy)
  );

  // Reference store
  logic [1:0]  ref_ram_enable;
  logic        ref_ram_write;
  logic [8:0]  ref_ram_addr;
  logic [31:0] ref_ram_wdata;
  logic [31:0] ref_ram_rdata0;
  logic [31:0] ref_ram_rdata1;

  prp_sram_1p_512x32 u_ref_ram0 (
    .clk        (replay_gclk),
    .enable     (ref_ram_enable[0]),
    .write      (ref_ram_write),
    .addr       (ref_ram_addr),
    .write_data (ref_ram_wdata),
    .write_mask ({32{1'b1}}),
    .read_data  (ref_ram_rdata0),
    .scan_mode  (scan_mode)
  );

  prp_sram_1p_512x32 u_ref_ram1 (
    .clk        (replay_gclk),
    .enable     (ref_ram_enable[1]),
    .write      (ref_ram_write),
    .addr       (ref_ram_addr),
    .write_data (ref_ram_wdata),
    .write_mask ({32{1'b1}}),
    .read_data  (ref_ram_rdata1),
    .scan_mode  (scan_mode)
  );

  // Replay and broadcast
  logic                  bc_valid;
  logic [7:0]            bc_sample;
  logic [1:0]            bc_ref;
  logic                  bc_first;
  logic                  bc_last;
  logic                  pass_start;
  logic [4:0]            pass_peer;
  logic [5:0]            pass_lag_base;
  logic                  pass_accumulate;
  logic                  pass_abort;
  logic [63:0]           hyp_phase_steps;
  logic [PARTITIONS-1:0] pass_done;
  logic                  fp_start;
  logic [3:0]            fp_peers;
  logic [1:0]            fp_slot_bank;
  logic [31:0]           occ_start_time;
  logic [7:0]            occ_epoch;
  logic [31:0]           occ_tx_stamp;
  logic                  occ_tx_valid;
  logic                  fp_busy;

  prp_replay u_replay (
    .core_clk            (core_free_clk),
    .replay_gclk         (replay_gclk),
    .core_rst_n          (core_rst_n),
    .replay_clk_en       (replay_clk_en),
    .smp_hold            (smp_link_hold_core),
    .half_full_toggle    (half_full_toggle),
    .half_start_time0    (half_start_time0),
    .half_start_time1    (half_start_time1),
    .half_release_toggle (half_release_toggle),
    .epoch               (epoch),
    .tx_stamp            (tx_stamp),
    .tx_stamp_valid      (tx_stamp_valid),
    .cap_rd_enable       (cap_rd_enable),
    .cap_rd_addr         (cap_rd_addr),
    .cap_rd_data0        (cap_rd_data0),
    .cap_rd_data1        (cap_rd_data1),
    .ref_wr_valid        (ref_wr_valid),
    .ref_wr_ready        (ref_wr_ready),
    .ref_wr_addr         (ref_wr_addr),
    .ref_wr_data         (ref_wr_data),
    .ref_ram_enable      (ref_ram_enable),
    .ref_ram_write       (ref_ram_write),
    .ref_ram_addr        (ref_ram_addr),
    .ref_ram_wdata       (ref_ram_wdata),
    .ref_ram_rdata0      (ref_ram_rdata0),
    .ref_ram_rdata1      (ref_ram_rdata1),
    .occ_peers           (occ_peers),
    .occ_slot_bank       (occ_slot_bank),
    .occ_accumulate      (occ_accumulate),
    .occ_hyp_steps       (occ_hyp_steps),
    .occ_captured        (occ_captured),
    .occ_start           (occ_start),
    .load_pending        (load_pending),
    .occ_refs_free       (occ_refs_free),
    .occ_lost            (occ_lost),
    .fp_busy             (fp_busy),
    .bc_valid            (bc_valid),
    .bc_sample           (bc_sample),
    .bc_ref              (bc_ref),
    .bc_first            (bc_first),
    .bc_last             (bc_last),
    .pass_start          (pass_start),
    .pass_peer           (pass_peer),
    .pass_lag_base       (pass_lag_base),
    .pass_accumulate     (pass_accumulate),
    .pass_abort          (pass_abort),
    .hyp_phase_steps     (hyp_phase_steps),
    .pass_done           (pass_done),
    .fp_start            (fp_start),
    .fp_peers            (fp_peers),
    .fp_slot_bank        (fp_slot_bank),
    .occ_start_time      (occ_start_time),
    .occ_epoch           (occ_epoch),
    .occ_tx_stamp        (occ_tx_stamp),
    .occ_tx_valid        (occ_tx_valid)
  );

  // Correlator partitions
  logic [PARTITIONS-1:0]    prof_rd_valid;
  logic [10:0]              prof_rd_addr;
  logic [PARTITIONS*32-1:0] prof_rd_data;
  logic [PARTITIONS-1:0]    prof_rd_data_valid;
  logic [PARTITIONS-1:0]    prof_rd_credit;
  logic [PARTITIONS*4-1:0]  corr_scan_out;

  prp_corr u_corr0 (
    .clk_core           (core_clk),
    .rst_core_n         (rst_core_n),
    .bc_valid           (bc_valid),
    .bc_sample          (bc_sample),
    .bc_ref             (bc_ref),
    .bc_first           (bc_first),
    .bc_last            (bc_last),
    .pass_start         (pass_start),
    .pass_peer          (pass_peer),
    .pass_lag_base      (pass_lag_base),
    .pass_accumulate    (pass_accumulate),
    .pass_abort         (pass_abort),
    .hyp_phase_step     (hyp_phase_steps[15:0]),
    .pass_done          (pass_done[0]),
    .prof_rd_valid      (prof_rd_valid[0]),
    .prof_rd_addr       (prof_rd_addr),
    .prof_rd_data       (prof_rd_data[31:0]),
    .prof_rd_data_valid (prof_rd_data_valid[0]),
    .prof_rd_credit     (prof_rd_credit[0]),
    .busy               (corr_busy[0]),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3:0]),
    .scan_out           (corr_scan_out[3:0])
  );

  prp_corr u_corr1 (
    .clk_core           (core_clk),
    .rst_core_n         (rst_core_n),
    .bc_valid           (bc_valid),
    .bc_sample          (bc_sample),
    .bc_ref             (bc_ref),
    .bc_first           (bc_first),
    .bc_last            (bc_last),
    .pass_start         (pass_start),
    .pass_peer          (pass_peer),
    .pass_lag_base      (pass_lag_base),
    .pass_accumulate    (pass_accumulate),
    .pass_abort         (pass_abort),
    .hyp_phase_step     (hyp_phase_steps[31:16]),
    .pass_done          (pass_done[1]),
    .prof_rd_valid      (prof_rd_valid[1]),
    .prof_rd_addr       (prof_rd_addr),
    .prof_rd_data       (prof_rd_data[63:32]),
    .prof_rd_data_valid (prof_rd_data_valid[1]),
    .prof_rd_credit     (prof_rd_credit[1]),
    .busy               (corr_busy[1]),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:4]),
    .scan_out           (corr_scan_out[7:4])
  );

  prp_corr u_corr2 (
    .clk_core           (core_clk),
    .rst_core_n         (rst_core_n),
    .bc_valid           (bc_valid),
    .bc_sample          (bc_sample),
    .bc_ref             (bc_ref),
    .bc_first           (bc_first),
    .bc_last            (bc_last),
    .pass_start         (pass_start),
    .pass_peer          (pass_peer),
    .pass_lag_base      (pass_lag_base),
    .pass_accumulate    (pass_accumulate),
    .pass_abort         (pass_abort),
    .hyp_phase_step     (hyp_phase_steps[47:32]),
    .pass_done          (pass_done[2]),
    .prof_rd_valid      (prof_rd_valid[2]),
    .prof_rd_addr       (prof_rd_addr),
    .prof_rd_data       (prof_rd_data[95:64]),
    .prof_rd_data_valid (prof_rd_data_valid[2]),
    .prof_rd_credit     (prof_rd_credit[2]),
    .busy               (corr_busy[2]),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[11:8]),
    .scan_out           (corr_scan_out[11:8])
  );

  prp_corr u_corr3 (
    .clk_core           (core_clk),
    .rst_core_n         (rst_core_n),
    .bc_valid           (bc_valid),
    .bc_sample          (bc_sample),
    .bc_ref             (bc_ref),
    .bc_first           (bc_first),
    .bc_last            (bc_last),
    .pass_start         (pass_start),
    .pass_peer          (pass_peer),
    .pass_lag_base      (pass_lag_base),
    .pass_accumulate    (pass_accumulate),
    .pass_abort         (pass_abort),
    .hyp_phase_step     (hyp_phase_steps[63:48]),
    .pass_done          (pass_done[3]),
    .prof_rd_valid      (prof_rd_valid[3]),
    .prof_rd_addr       (prof_rd_addr),
    .prof_rd_data       (prof_rd_data[127:96]),
    .prof_rd_data_valid (prof_rd_data_valid[3]),
    .prof_rd_credit     (prof_rd_credit[3]),
    .busy               (corr_busy[3]),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:12]),
    .scan_out           (corr_scan_out[15:12])
  );

  // First path
  logic        fp_valid;
  logic        fp_ready;
  logic [4:0]  fp_slot;
  logic        fp_detected;
  logic [11:0] fp_value;
  logic [1:0]  fp_hyp;
  logic [31:0] fp_peak;
  logic [31:0] fp_noise;

  prp_first_path u_first_path (
    .core_clk           (core_free_clk),
    .first_path_gclk    (first_path_gclk),
    .core_rst_n         (core_rst_n),
    .first_path_clk_en  (first_path_clk_en),
    .fp_start           (fp_start),
    .fp_peers           (fp_peers),
    .fp_slot_bank       (fp_slot_bank),
    .threshold_factor   (threshold_factor),
    .prof_rd_valid      (prof_rd_valid),
    .prof_rd_addr       (prof_rd_addr),
    .prof_rd_data       (prof_rd_data),
    .prof_rd_data_valid (prof_rd_data_valid),
    .prof_rd_credit     (prof_rd_credit),
    .fp_valid           (fp_valid),
    .fp_ready           (fp_ready),
    .fp_slot            (fp_slot),
    .fp_detected        (fp_detected),
    .fp_value           (fp_value),
    .fp_hyp             (fp_hyp),
    .fp_peak            (fp_peak),
    .fp_noise           (fp_noise),
    .fp_busy            (fp_busy)
  );

  // Ranging and peer state
  logic        peer_ram_enable;
  logic        peer_ram_write;
  logic [5:0]  peer_ram_addr;
  logic [63:0] peer_ram_wdata;
  logic [63:0] peer_ram_rdata;
  logic        rng_valid;
  logic        rng_ready;
  logic [4:0]  rng_slot;
  logic [3:0]  rng_status;
  logic [31:0] rng_range;
  logic [11:0] rng_first_path;
  logic [1:0]  rng_hyp;
  logic [31:0] rng_peak;
  logic [31:0] rng_noise;
  logic [7:0]  rng_epoch;
  logic        rng_last;

  prp_ranging u_ranging (
    .core_clk        (core_free_clk),
    .ranging_gclk    (ranging_gclk),
    .core_rst_n      (core_rst_n),
    .ranging_clk_en  (ranging_clk_en),
    .fp_start        (fp_start),
    .fp_peers        (fp_peers),
    .fp_valid        (fp_valid),
    .fp_ready        (fp_ready),
    .fp_slot         (fp_slot),
    .fp_detected     (fp_detected),
    .fp_value        (fp_value),
    .fp_hyp          (fp_hyp),
    .fp_peak         (fp_peak),
    .fp_noise        (fp_noise),
    .occ_start_time  (occ_start_time),
    .occ_tx_stamp    (occ_tx_stamp),
    .occ_tx_valid    (occ_tx_valid),
    .occ_epoch       (occ_epoch),
    .cal_offset      (cal_offset),
    .occasion_running (occasion_running),
    .peer_wr_valid   (peer_wr_valid),
    .peer_wr_ready   (peer_wr_ready),
    .peer_wr_slot    (peer_wr_slot),
    .peer_wr_data    (peer_wr_data),
    .peer_ram_enable (peer_ram_enable),
    .peer_ram_write  (peer_ram_write),
    .peer_ram_addr   (peer_ram_addr),
    .peer_ram_wdata  (peer_ram_wdata),
    .peer_ram_rdata  (peer_ram_rdata),
    .rng_valid       (rng_valid),
    .rng_ready       (rng_ready),
    .rng_slot        (rng_slot),
    .rng_status      (rng_status),
    .rng_range       (rng_range),
    .rng_first_path  (rng_first_path),
    .rng_hyp         (rng_hyp),
    .rng_peak        (rng_peak),
    .rng_noise       (rng_noise),
    .rng_epoch       (rng_epoch),
    .rng_last        (rng_last),
    .occ_done        (occ_done)
  );

  prp_sram_1p_64x64 u_peer_ram (
    .clk        (ranging_gclk),
    .enable     (peer_ram_enable),
    .write      (peer_ram_write),
    .addr       (peer_ram_addr),
    .write_data (peer_ram_wdata),
    .write_mask ({64{1'b1}}),
    .read_data  (peer_ram_rdata),
    .scan_mode  (scan_mode)
  );

  // Reports
  prp_report u_report (
    .core_clk        (core_free_clk),
    .report_gclk     (report_gclk),
    .core_rst_n      (core_rst_n),
    .report_clk_en   (report_clk_en),
    .rng_valid       (rng_valid),
    .rng_ready       (rng_ready),
    .rng_slot        (rng_slot),
    .rng_status      (rng_status),
    .rng_range       (rng_range),
    .rng_first_path  (rng_first_path),
    .rng_hyp         (rng_hyp),
    .rng_peak        (rng_peak),
    .rng_noise       (rng_noise),
    .rng_epoch       (rng_epoch),
    .rng_last        (rng_last),
    .reg_rd_valid    (reg_rd_valid),
    .reg_rd_ready    (reg_rd_ready),
    .reg_rd_addr     (reg_rd_addr),
    .reg_rd_data     (reg_rd_data),
    .reg_rd_after_lost (reg_rd_after_lost),
    .lost_valid      (lost_valid),
    .lost_ready      (lost_ready),
    .lost_reason     (lost_reason),
    .lost_pending    (lost_pending),
    .host_hold       (host_link_hold_core),
    .out_word        (out_word),
    .out_valid       (out_valid),
    .out_ready       (out_ready)
  );

  // Scan outputs
  // A stitched chain's output follows its last flop in functional mode too,
  // so every output is gated with scan_mode to stay low outside scan mode.
  // The top's own chains are stitched after synthesis.
  logic [TOP_SCAN_CHAINS-1:0] top_scan_out;

  assign top_scan_out = '0;
  assign scan_out = {top_scan_out, corr_scan_out} & {SCAN_CHAINS{scan_mode}};

endmodule
