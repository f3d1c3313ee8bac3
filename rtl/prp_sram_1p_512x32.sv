// Reference store, single port
module prp_sram_1p_512x32 (
  input  logic          clk,
  input  logic          enable,
  input  logic          write,
  input  logic [8:0] addr,
  input  logic [31:0] write_data,
  input  logic [31:0] write_mask,
  output logic [31:0] read_data,
  input  logic          scan_mode
);

  logic select;

  // The macro is kept idle through scan shift
  assign select = enable & ~scan_mode;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (select),
    .A_WEN       (select & write),
    .A_REN       (select & ~write),
    .A_ADDR      (addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

endmodule
