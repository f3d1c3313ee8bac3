// Reset handover between two asynchronous domains A and B.
// A reset of one side raises its request level at once, and the other side
// raises its hold, clears its link state and answers with an acknowledge
// level. Both levels return to 0 in four phases. A side's hold is high while
// its own request or the other side's request is in progress, so the side
// that was not reset drops its hold a few cycles before the side that was.
module prp_reset_link #(
  // At least (3 * other period + 3 * own period + 8 ns) / own period, for
  // each side of the link
  parameter int REQUEST_CYCLES = 32
) (
  input  logic a_clk,
  input  logic a_rst_n,
  output logic a_hold,

  input  logic b_clk,
  input  logic b_rst_n,
  output logic b_hold
);

  localparam int COUNT_BITS = $clog2(REQUEST_CYCLES);
  localparam logic [COUNT_BITS-1:0] COUNT_LAST = COUNT_BITS'(REQUEST_CYCLES - 1);

  logic                  a_request_q;
  logic                  a_acknowledge_q;
  logic [COUNT_BITS-1:0] a_request_count_q;
  logic                  b_request_q;
  logic                  b_acknowledge_q;
  logic [COUNT_BITS-1:0] b_request_count_q;
  logic                  a_request_sync;
  logic                  a_acknowledge_sync;
  logic                  b_request_sync;
  logic                  b_acknowledge_sync;

  // Side A
  prp_sync u_b_request_sync (
    .clk      (a_clk),
    .rst_n    (a_rst_n),
    .async_in (b_request_q),
    .sync_out (b_request_sync)
  );

  prp_sync u_b_acknowledge_sync (
    .clk      (a_clk),
    .rst_n    (a_rst_n),
    .async_in (b_acknowledge_q),
    .sync_out (b_acknowledge_sync)
  );

  // The request is set by the reset itself, so that B learns of a reset of
  // any length. It stays up for REQUEST_CYCLES at least, because a reset in
  // the last phase of an earlier handover can find B's acknowledge of that
  // one still high, and the request must not fall until it has returned.
  always_ff @(posedge a_clk or negedge a_rst_n) begin
    if (!a_rst_n) begin
      a_request_q <= 1'b1;
      a_request_count_q <= '0;
      a_acknowledge_q <= 1'b0;
    end else begin
      if (a_request_count_q != COUNT_LAST) begin
        a_request_count_q <= a_request_count_q + 1'b1;
      end else if (b_acknowledge_sync) begin
        a_request_q <= 1'b0;
      end
      a_acknowledge_q <= b_request_sync;
    end
  end

  // Hold takes the synchronizer outputs directly to be raised in the same
  // cycle as a change of B's link registers can first appear on this side.
  assign a_hold = a_request_q | b_acknowledge_sync | b_request_sync | a_acknowledge_q;

  // Side B
  prp_sync u_a_request_sync (
    .clk      (b_clk),
    .rst_n    (b_rst_n),
    .async_in (a_request_q),
    .sync_out (a_request_sync)
  );

  prp_sync u_a_acknowledge_sync (
    .clk      (b_clk),
    .rst_n    (b_rst_n),
    .async_in (a_acknowledge_q),
    .sync_out (a_acknowledge_sync)
  );

  always_ff @(posedge b_clk or negedge b_rst_n) begin
    if (!b_rst_n) begin
      b_request_q <= 1'b1;
      b_request_count_q <= '0;
      b_acknowledge_q <= 1'b0;
    end else begin
      if (b_request_count_q != COUNT_LAST) begin
        b_request_count_q <= b_request_count_q + 1'b1;
      end else if (a_acknowledge_sync) begin
        b_request_q <= 1'b0;
      end
      b_acknowledge_q <= a_request_sync;
    end
  end

  assign b_hold = b_request_q | a_acknowledge_sync | a_request_sync | b_acknowledge_q;

endmodule
