// Correlator partition: one Doppler hypothesis over a broadcast pass
// scan_in has no load until the chains are stitched after synthesis
/* verilator lint_off UNUSEDSIGNAL */
module prp_corr (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        bc_valid,
  input  logic [7:0]  bc_sample,
  input  logic [1:0]  bc_ref,
  input  logic        bc_first,
  input  logic        bc_last,

  input  logic        pass_start,
  input  logic [4:0]  pass_peer,
  input  logic [5:0]  pass_lag_base,
  input  logic        pass_accumulate,
  input  logic        pass_abort,
  input  logic [15:0] hyp_phase_step,
  output logic        pass_done,

  input  logic        prof_rd_valid,
  input  logic [10:0] prof_rd_addr,
  output logic [31:0] prof_rd_data,
  output logic        prof_rd_data_valid,
  output logic        prof_rd_credit,
  output logic        busy,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);
/* verilator lint_on UNUSEDSIGNAL */

  logic        clk_gated;
  logic        rst_n;
  logic        clock_enable;
  logic        head_valid;
  logic [4:0]  head_peer;
  logic [5:0]  head_lag_base;
  logic        head_accumulate;
  logic [15:0] head_phase_step;
  logic        abort;
  logic        pass_finish;
  logic        readout_queued;
  logic [10:0] readout_addr;
  logic        readout_pop;
  logic        readout_return;
  logic        readout_hold;
  logic        in_valid;
  logic        in_first;
  logic        in_last;
  logic        accept;
  logic        accept_first;
  logic        accept_ref_valid;
  logic        sample_valid;
  logic        sample_first;
  logic        sample_last;
  logic [7:0]  sample_i;
  logic [7:0]  sample_q;
  logic [1:0]  ref_symbol;
  logic        ref_valid;
  logic        drain_shift;
  logic        slot_start;
  logic        slot_end;
  logic        slot_store;
  logic        slot_last;
  logic [4:0]  slot_word;
  logic [17:0] drain_i;
  logic [17:0] drain_q;
  logic        read_request;
  logic [4:0]  read_word;
  logic        write_request;
  logic [4:0]  write_word;
  logic        write_even;
  logic        write_odd;
  logic        write_last;
  logic [63:0] stored_word;
  logic [63:0] write_data;
  logic        ram_enable0;
  logic        ram_enable1;
  logic        ram_write;
  logic [8:0]  ram_addr;
  logic [63:0] ram_mask;
  logic [63:0] ram_read_data0;
  logic [63:0] ram_read_data1;

  // Ungated front end
  corr_front u_front (
    .clk                (clk_core),
    .rst_core_n         (rst_core_n),
    .scan_mode          (scan_mode),
    .rst_n              (rst_n),
    .pass_start         (pass_start),
    .pass_peer          (pass_peer),
    .pass_lag_base      (pass_lag_base),
    .pass_accumulate    (pass_accumulate),
    .hyp_phase_step     (hyp_phase_step),
    .pass_abort         (pass_abort),
    .pass_done          (pass_done),
    .prof_rd_valid      (prof_rd_valid),
    .prof_rd_addr       (prof_rd_addr),
    .prof_rd_data_valid (prof_rd_data_valid),
    .prof_rd_credit     (prof_rd_credit),
    .busy               (busy),
    .head_valid         (head_valid),
    .head_peer          (head_peer),
    .head_lag_base      (head_lag_base),
    .head_accumulate    (head_accumulate),
    .head_phase_step    (head_phase_step),
    .abort              (abort),
    .pass_finish        (pass_finish),
    .readout_queued     (readout_queued),
    .readout_addr       (readout_addr),
    .readout_pop        (readout_pop),
    .readout_return     (readout_return),
    .clock_enable       (clock_enable)
  );

  // Root clock gate
  prp_clock_gate u_clock_gate (
    .clk         (clk_core),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_gated)
  );

  // Input register and rotator
  corr_rotator u_rotator (
    .clk              (clk_gated),
    .rst_n            (rst_n),
    .bc_valid         (bc_valid),
    .bc_sample        (bc_sample),
    .bc_ref           (bc_ref),
    .bc_first         (bc_first),
    .bc_last          (bc_last),
    .in_valid         (in_valid),
    .in_first         (in_first),
    .in_last          (in_last),
    .accept           (accept),
    .accept_first     (accept_first),
    .accept_ref_valid (accept_ref_valid),
    .flush            (abort),
    .phase_step       (head_phase_step),
    .sample_valid     (sample_valid),
    .sample_first     (sample_first),
    .sample_last      (sample_last),
    .sample_i         (sample_i),
    .sample_q         (sample_q),
    .ref_symbol       (ref_symbol),
    .ref_valid        (ref_valid)
  );

  // Pass sequencing
  corr_ctrl u_ctrl (
    .clk              (clk_gated),
    .rst_n            (rst_n),
    .pass_queued      (head_valid),
    .pass_lag_base    (head_lag_base),
    .pass_abort       (abort),
    .pass_finish      (pass_finish),
    .in_valid         (in_valid),
    .in_first         (in_first),
    .in_last          (in_last),
    .accept           (accept),
    .accept_first     (accept_first),
    .accept_ref_valid (accept_ref_valid),
    .sample_valid     (sample_valid),
    .sample_last      (sample_last),
    .drain_shift      (drain_shift),
    .slot_start       (slot_start),
    .slot_end         (slot_end),
    .slot_store       (slot_store),
    .slot_last        (slot_last),
    .slot_word        (slot_word),
    .readout_hold     (readout_hold)
  );

  // Lag accumulators
  corr_lag_bank u_lag_bank (
    .clk          (clk_gated),
    .sample_valid (sample_valid),
    .sample_first (sample_first),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .ref_symbol   (ref_symbol),
    .ref_valid    (ref_valid),
    .drain_shift  (drain_shift),
    .drain_i      (drain_i),
    .drain_q      (drain_q)
  );

  // Squarer and profile merge
  corr_power u_power (
    .clk             (clk_gated),
    .rst_n           (rst_n),
    .pass_abort      (abort),
    .pass_accumulate (head_accumulate),
    .slot_start      (slot_start),
    .slot_end        (slot_end),
    .slot_store      (slot_store),
    .slot_last       (slot_last),
    .slot_word       (slot_word),
    .drain_i         (drain_i),
    .drain_q         (drain_q),
    .read_request    (read_request),
    .read_word       (read_word),
    .write_request   (write_request),
    .write_word      (write_word),
    .write_even      (write_even),
    .write_odd       (write_odd),
    .write_last      (write_last),
    .stored_word     (stored_word),
    .write_data      (write_data)
  );

  // Profile store access
  corr_profile u_profile (
    .clk            (clk_gated),
    .rst_n          (rst_n),
    .pass_abort     (abort),
    .pass_peer      (head_peer),
    .pass_finish    (pass_finish),
    .read_request   (read_request),
    .read_word      (read_word),
    .write_request  (write_request),
    .write_word     (write_word),
    .write_even     (write_even),
    .write_odd      (write_odd),
    .write_last     (write_last),
    .stored_word    (stored_word),
    .readout_queued (readout_queued),
    .readout_addr   (readout_addr),
    .readout_hold   (readout_hold),
    .readout_pop    (readout_pop),
    .readout_return (readout_return),
    .prof_rd_data   (prof_rd_data),
    .ram_enable0    (ram_enable0),
    .ram_enable1    (ram_enable1),
    .ram_write      (ram_write),
    .ram_addr       (ram_addr),
    .ram_mask       (ram_mask),
    .ram_read_data0 (ram_read_data0),
    .ram_read_data1 (ram_read_data1)
  );

  // Profile SRAMs, slots 0 to 15 and 16 to 31
  corr_sram_1p_512x64 u_prof_ram0 (
    .clk        (clk_gated),
    .enable     (ram_enable0),
    .write      (ram_write),
    .addr       (ram_addr),
    .write_data (write_data),
    .write_mask (ram_mask),
    .read_data  (ram_read_data0),
    .scan_mode  (scan_mode)
  );

  corr_sram_1p_512x64 u_prof_ram1 (
    .clk        (clk_gated),
    .enable     (ram_enable1),
    .write      (ram_write),
    .addr       (ram_addr),
    .write_data (write_data),
    .write_mask (ram_mask),
    .read_data  (ram_read_data1),
    .scan_mode  (scan_mode)
  );

  // Chains are stitched after synthesis
  assign scan_out = 4'd0;

endmodule
