// Root clock muxes, wake and unit clock gates, reset synchronizers and reset links
module prp_clocks (
  input  logic clk_core,
  input  logic clk_smp,
  input  logic clk_host,
  input  logic clk_scan,
  input  logic rst_core_n,
  input  logic rst_smp_n,
  input  logic rst_host_n,
  input  logic scan_mode,
  input  logic scan_en,

  input  logic capture_clk_en,
  input  logic replay_clk_en,
  input  logic config_clk_en,
  input  logic first_path_clk_en,
  input  logic ranging_clk_en,
  input  logic report_clk_en,
  input  logic link_core_active,
  input  logic time_core_active,

  output logic core_clk,
  output logic core_free_clk,
  output logic core_wake_clk,
  output logic core_warm,
  output logic smp_clk,
  output logic host_clk,
  output logic capture_gclk,
  output logic replay_gclk,
  output logic config_gclk,
  output logic first_path_gclk,
  output logic ranging_gclk,
  output logic report_gclk,

  output logic core_rst_n,
  output logic smp_rst_n,
  output logic host_rst_n,

  output logic smp_link_hold_smp,
  output logic smp_link_hold_core,
  output logic host_link_hold_host,
  output logic host_link_hold_core
);

  // Root multiplexers
  prp_clock_mux u_core_clock_mux (
    .clk_func  (clk_core),
    .clk_scan  (clk_scan),
    .scan_mode (scan_mode),
    .clk_out   (core_clk)
  );

  prp_clock_mux u_smp_clock_mux (
    .clk_func  (clk_smp),
    .clk_scan  (clk_scan),
    .scan_mode (scan_mode),
    .clk_out   (smp_clk)
  );

  prp_clock_mux u_host_clock_mux (
    .clk_func  (clk_host),
    .clk_scan  (clk_scan),
    .scan_mode (scan_mode),
    .clk_out   (host_clk)
  );

  // Core wake gate
  // The gate opens whenever a register behind it would change, so closing it
  // changes no state. The free sinks hang on a gate that is always open, so
  // that the tree gives them a branch of their own.
  logic core_wake_en;
  logic [1:0] warm_count_q;

  assign core_wake_en = replay_clk_en | config_clk_en | first_path_clk_en | ranging_clk_en |
                        report_clk_en | link_core_active | time_core_active;

  prp_clock_gate u_core_wake_gate (
    .clk         (core_clk),
    .enable      (core_wake_en),
    .test_enable (scan_en),
    .gated_clk   (core_wake_clk)
  );

  prp_clock_gate u_core_free_gate (
    .clk         (core_clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (core_free_clk)
  );

  // Edges passed in a row by the wake gate. The time synchronizers behind it
  // are stale after a sleep until three edges have passed.
  always_ff @(posedge core_free_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      warm_count_q <= '0;
    end else if (!core_wake_en) begin
      warm_count_q <= '0;
    end else if (warm_count_q != 2'd3) begin
      warm_count_q <= warm_count_q + 2'd1;
    end
  end

  assign core_warm = warm_count_q == 2'd3;

  // Unit clock gates
  prp_clock_gate u_capture_clock_gate (
    .clk         (smp_clk),
    .enable      (capture_clk_en),
    .test_enable (scan_en),
    .gated_clk   (capture_gclk)
  );

  prp_clock_gate u_replay_clock_gate (
    .clk         (core_wake_clk),
    .enable      (replay_clk_en),
    .test_enable (scan_en),
    .gated_clk   (replay_gclk)
  );

  prp_clock_gate u_config_clock_gate (
    .clk         (core_wake_clk),
    .enable      (config_clk_en),
    .test_enable (scan_en),
    .gated_clk   (config_gclk)
  );

  prp_clock_gate u_first_path_clock_gate (
    .clk         (core_wake_clk),
    .enable      (first_path_clk_en),
    .test_enable (scan_en),
    .gated_clk   (first_path_gclk)
  );

  prp_clock_gate u_ranging_clock_gate (
    .clk         (core_wake_clk),
    .enable      (ranging_clk_en),
    .test_enable (scan_en),
    .gated_clk   (ranging_gclk)
  );

  prp_clock_gate u_report_clock_gate (
    .clk         (core_wake_clk),
    .enable      (report_clk_en),
    .test_enable (scan_en),
    .gated_clk   (report_gclk)
  );

  // Reset synchronizers
  prp_reset_sync u_core_reset_sync (
    .clk         (core_free_clk),
    .rst_async_n (rst_core_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (core_rst_n)
  );

  prp_reset_sync u_smp_reset_sync (
    .clk         (smp_clk),
    .rst_async_n (rst_smp_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (smp_rst_n)
  );

  prp_reset_sync u_host_reset_sync (
    .clk         (host_clk),
    .rst_async_n (rst_host_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (host_rst_n)
  );

  // Reset links, each domain's reset staying in its own domain
  prp_reset_link u_smp_reset_link (
    .a_clk   (smp_clk),
    .a_rst_n (smp_rst_n),
    .a_hold  (smp_link_hold_smp),
    .b_clk   (core_free_clk),
    .b_rst_n (core_rst_n),
    .b_hold  (smp_link_hold_core)
  );

  prp_reset_link u_host_reset_link (
    .a_clk   (host_clk),
    .a_rst_n (host_rst_n),
    .a_hold  (host_link_hold_host),
    .b_clk   (core_free_clk),
    .b_rst_n (core_rst_n),
    .b_hold  (host_link_hold_core)
  );

endmodule
