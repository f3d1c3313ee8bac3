// Correlator partition: one Doppler hypothesis over a broadcast pass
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

endmodule
