// Outputs of both levels after a reset from unknown registers, data inputs unknown

`timescale 1ns/1ps

module four_state_sim_prp_corr;

  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        bc_valid = 1'b0;
  logic [7:0]  bc_sample = 'x;
  logic [1:0]  bc_ref = 'x;
  logic        bc_first = 1'b0;
  logic        bc_last = 1'b0;
  logic        pass_start = 1'b0;
  logic [4:0]  pass_peer = 'x;
  logic [5:0]  pass_lag_base = 'x;
  logic        pass_accumulate = 'x;
  logic        pass_abort = 1'b0;
  logic [15:0] hyp_phase_step = 'x;
  logic        pass_done;
  logic        prof_rd_valid = 1'b0;
  logic [10:0] prof_rd_addr = 'x;
  logic [31:0] prof_rd_data;
  logic        prof_rd_data_valid;
  logic        prof_rd_credit;
  logic        busy;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;

  prp_corr dut (.*);

  always #4.1665 clk_core = ~clk_core;

  int checks = 0;
  int unknown = 0;
  bit checking = 0;

  task automatic expect_known(input string name, input logic [31:0] value);
    checks++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 10)
        $display("UNKNOWN %s = %b at %0t ps", name, value, $time);
    end
  endtask

  always @(negedge clk_core)
    if (checking) begin
      expect_known("pass_done", pass_done);
      expect_known("prof_rd_data_valid", prof_rd_data_valid);
      expect_known("prof_rd_credit", prof_rd_credit);
      expect_known("busy", busy);
      expect_known("scan_out", scan_out);
      if (prof_rd_data_valid)
        expect_known("prof_rd_data", prof_rd_data);
    end

  // Power-up with the clock running, then a reset of eight cycles
  initial begin
    repeat (4) @(posedge clk_core);
    #1 rst_core_n = 1'b0;
    repeat (8) @(posedge clk_core);
    #1 rst_core_n = 1'b1;
    checking = 1;
    repeat (400) @(posedge clk_core);
    $display("FOUR_STATE prp_corr %s: %0d checks, %0d unknown", unknown == 0 ? "PASS" : "FAIL", checks, unknown);
    $finish;
  end

endmodule

module four_state_sim_prp;

  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        clk_smp = 1'b0;
  logic        rst_smp_n = 1'b1;
  logic [11:0] fe_i = 'x;
  logic [11:0] fe_q = 'x;
  logic        fe_valid = 1'b0;
  logic        fe_symbol_start = 1'b0;
  logic        fe_tx_event = 1'b0;
  logic        clk_host = 1'b0;
  logic        rst_host_n = 1'b1;
  logic [31:0] host_in_data = 'x;
  logic        host_in_valid = 1'b0;
  logic        host_in_ready;
  logic [31:0] host_out_data;
  logic        host_out_valid;
  logic        host_out_ready = 1'b1;
  logic        clk_scan = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  prp dut (.*);

  always #4.1665 clk_core = ~clk_core;
  always #16.276 clk_smp = ~clk_smp;
  always #5.0 clk_host = ~clk_host;
  always #20.0 clk_scan = ~clk_scan;

  int checks = 0;
  int unknown = 0;
  bit checking = 0;

  task automatic expect_known(input string name, input logic [31:0] value);
    checks++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 10)
        $display("UNKNOWN %s = %b at %0t ps", name, value, $time);
    end
  endtask

  always @(negedge clk_host)
    if (checking) begin
      expect_known("host_in_ready", host_in_ready);
      expect_known("host_out_valid", host_out_valid);
      if (host_out_valid)
        expect_known("host_out_data", host_out_data);
    end

  always @(negedge clk_core)
    if (checking)
      expect_known("scan_out", scan_out);

  // All three resets together, for eight sample cycles
  initial begin
    repeat (4) @(posedge clk_smp);
    #1;
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_host_n = 1'b0;
    repeat (8) @(posedge clk_smp);
    #1;
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    rst_host_n = 1'b1;
    checking = 1;
    repeat (100) @(posedge clk_smp);
    $display("FOUR_STATE prp %s: %0d checks, %0d unknown", unknown == 0 ? "PASS" : "FAIL", checks, unknown);
    $finish;
  end

endmodule
