// Behavioral models of the kit cells that the RTL instantiates by name. The
// kit's own models drive their outputs from the delayed signals of timing
// checks, which neither Icarus nor Verilator provides.

module sg13g2_mux2_2 (
  output X,
  input  A0,
  input  A1,
  input  S
);

  assign X = S ? A1 : A0;

endmodule

// Latch open while CLK is low, as in the cell's Liberty function
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable <= GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
