// Reset synchronizer: asynchronous assertion, synchronous release
module prp_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic sync_stage1_q;
  logic sync_stage2_q;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      sync_stage1_q <= 1'b0;
      sync_stage2_q <= 1'b0;
    end else begin
      sync_stage1_q <= 1'b1;
      sync_stage2_q <= sync_stage1_q;
    end
  end

  // Scan mode drives reset straight from the port so that it is controllable
  assign rst_sync_n = scan_mode ? rst_async_n : sync_stage2_q;

endmodule
