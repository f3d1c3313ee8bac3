// Lag accumulators of one pass with the reference delay line.
// Every cell adds the broadcast sample times its own reference j^-k, and cell l
// holds the reference of the sample l valid samples back. The broadcast sample
// is zero in cycles without one, so the accumulators need no enable. At the end
// of the pass the accumulators shift toward cell 0, which feeds the drain.
module corr_lag_bank
  import prp_pkg::LAGS;
(
  input  logic              clk,

  input  logic              sample_valid,
  input  logic              sample_first,
  input  logic signed [7:0] sample_i,
  input  logic signed [7:0] sample_q,
  input  logic [1:0]        ref_symbol,
  input  logic              ref_valid,

  input  logic              drain_shift,
  output logic [17:0]       drain_i,
  output logic [17:0]       drain_q
);

  logic [LAGS-1:0][1:0]  cell_symbol;
  logic [LAGS-1:0]       cell_ref_valid;
  logic [LAGS-1:0][17:0] cell_acc_i;
  logic [LAGS-1:0][17:0] cell_acc_q;
  logic [LAGS-1:0][17:0] cell_next_i;
  logic [LAGS-1:0][17:0] cell_next_q;

  // Cell 0 uses the reference that comes with the sample
  assign cell_symbol[0] = ref_symbol;
  assign cell_ref_valid[0] = ref_valid;

  // Reference delay line
  for (genvar lag = 1; lag < LAGS; lag++) begin : g_line
    logic [1:0] line_symbol;
    logic       line_valid;

    // Written by every sample, so no reset
    always_ff @(posedge clk) begin
      if (sample_valid) begin
        line_symbol <= cell_symbol[lag-1];
        line_valid <= cell_ref_valid[lag-1];
      end
    end

    // At the first sample the line still holds the previous pass
    assign cell_symbol[lag] = line_symbol;
    assign cell_ref_valid[lag] = line_valid & ~sample_first;
  end

  // Drain chain toward cell 0
  for (genvar lag = 0; lag < LAGS; lag++) begin : g_drain
    if (lag == LAGS - 1) begin : g_end
      assign cell_next_i[lag] = 18'd0;
      assign cell_next_q[lag] = 18'd0;
    end else begin : g_link
      assign cell_next_i[lag] = cell_acc_i[lag+1];
      assign cell_next_q[lag] = cell_acc_q[lag+1];
    end
  end

  // Lag cells
  for (genvar lag = 0; lag < LAGS; lag++) begin : g_cell
    corr_lag_cell u_cell (
      .clk          (clk),
      .sample_first (sample_first),
      .sample_i     (sample_i),
      .sample_q     (sample_q),
      .ref_symbol   (cell_symbol[lag]),
      .ref_valid    (cell_ref_valid[lag]),
      .drain_shift  (drain_shift),
      .drain_in_i   (cell_next_i[lag]),
      .drain_in_q   (cell_next_q[lag]),
      .acc_i        (cell_acc_i[lag]),
      .acc_q        (cell_acc_q[lag])
    );
  end

  assign drain_i = cell_acc_i[0];
  assign drain_q = cell_acc_q[0];

endmodule
