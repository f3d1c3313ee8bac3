// Sample time base, its Gray copy on the core clock, transmit stamp and epoch
module prp_timebase (
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        smp_hold,
  input  logic        fe_tx_event,

  input  logic        core_free_clk,
  input  logic        core_wake_clk,
  input  logic        core_rst_n,
  input  logic        core_hold,
  output logic        core_active,

  input  logic        scan_en,

  output logic [31:0] time_smp,
  output logic [31:0] time_core,
  output logic [31:0] tx_stamp,
  output logic        tx_stamp_valid,
  output logic [7:0]  epoch
);

  // Sample counter and its Gray code
  logic [31:0] time_q;
  logic [31:0] time_next;
  logic [31:0] time_gray_q;

  assign time_next = time_q + 32'd1;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      time_q <= '0;
      time_gray_q <= '0;
    end else begin
      time_q <= time_next;
      time_gray_q <= time_next ^ (time_next >> 1);
    end
  end

  assign time_smp = time_q;

  // Transmit event edge
  logic tx_event_q;
  logic tx_event_prev_q;
  logic tx_rise;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      tx_event_q <= 1'b0;
      tx_event_prev_q <= 1'b0;
    end else begin
      tx_event_q <= fe_tx_event;
      tx_event_prev_q <= tx_event_q;
    end
  end

  assign tx_rise = tx_event_q & ~tx_event_prev_q;

  // Held stamp and its toggle
  // time_q holds the count that the edge registering the level gave it, the
  // same count that capture stores as a start time. The stamp has no reset,
  // so that a reset never changes it while the core may be sampling it.
  // Events are at least two cycles apart, which keeps it stable for longer
  // than the core takes to sample it (01signal.com clock-domain series,
  // part 3 "Clock domain crossing with data", "Option 2: Occasional register
  // update").
  logic [31:0] tx_stamp_smp_q;
  logic        tx_toggle_q;
  logic        stamp_clk;

  prp_clock_gate u_stamp_gate (
    .clk         (smp_clk),
    .enable      (tx_rise && !smp_hold),
    .test_enable (scan_en),
    .gated_clk   (stamp_clk)
  );

  always_ff @(posedge stamp_clk) begin
    tx_stamp_smp_q <= time_q;
  end

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      tx_toggle_q <= 1'b0;
    end else if (smp_hold) begin
      tx_toggle_q <= 1'b0;
    end else if (tx_rise) begin
      tx_toggle_q <= ~tx_toggle_q;
    end
  end

  // Gray-coded time into the core, one synchronizer a bit (01signal.com
  // clock-domain series, part 3 "Clock domain crossing with data", "Option 1:
  // Continuous sampling"). The synchronizers sit behind the wake gate and are
  // stale while the core sleeps, so time_core is good only three wake edges
  // after a sleep.
  logic [31:0] time_gray_sync;
  logic [31:0] time_binary;
  logic [31:0] time_core_q;

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_time_sync
    prp_sync u_sync (
      .clk      (core_wake_clk),
      .rst_n    (core_rst_n),
      .async_in (time_gray_q[bit_index]),
      .sync_out (time_gray_sync[bit_index])
    );
  end

  // Gray to binary as a prefix XOR, five gates deep
  always_comb begin
    time_binary = time_gray_sync;
    for (int level = 0; level < 5; level++) begin
      time_binary = time_binary ^ (time_binary >> (1 << level));
    end
  end

  always_ff @(posedge core_wake_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      time_core_q <= '0;
    end else begin
      time_core_q <= time_binary;
    end
  end

  assign time_core = time_core_q;

  // Stamp toggle into the core
  logic        tx_toggle_sync;
  logic        tx_toggle_core_q;
  logic        tx_toggle_seen_q;
  logic        tx_take;
  logic [31:0] tx_stamp_q;
  logic        tx_stamp_valid_q;

  prp_sync u_tx_toggle_sync (
    .clk      (core_free_clk),
    .rst_n    (core_rst_n),
    .async_in (tx_toggle_q),
    .sync_out (tx_toggle_sync)
  );

  // One register past the synchronizer, so that a toggle cleared by a sample
  // reset is seen no earlier than the hold that the same reset raises
  always_ff @(posedge core_wake_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tx_toggle_core_q <= 1'b0;
    end else begin
      tx_toggle_core_q <= tx_toggle_sync;
    end
  end

  assign tx_take = (tx_toggle_core_q != tx_toggle_seen_q) && !core_hold;

  always_ff @(posedge core_wake_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tx_toggle_seen_q <= 1'b0;
      tx_stamp_q <= '0;
      tx_stamp_valid_q <= 1'b0;
    end else if (core_hold) begin
      tx_toggle_seen_q <= 1'b0;
      tx_stamp_valid_q <= 1'b0;
    end else if (tx_take) begin
      tx_toggle_seen_q <= tx_toggle_core_q;
      tx_stamp_q <= tx_stamp_smp_q;
      tx_stamp_valid_q <= 1'b1;
    end
  end

  assign tx_stamp = tx_stamp_q;
  assign tx_stamp_valid = tx_stamp_valid_q;

  // Epoch, one count for every sample-domain hold that the core sees
  logic       core_hold_prev_q;
  logic [7:0] epoch_q;

  always_ff @(posedge core_wake_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_hold_prev_q <= 1'b1;
      epoch_q <= '0;
    end else begin
      core_hold_prev_q <= core_hold;
      if (core_hold && !core_hold_prev_q) begin
        epoch_q <= epoch_q + 8'd1;
      end
    end
  end

  assign epoch = epoch_q;

  // Core wake request: a stamp toggle to take, a hold, or a hold edge to count
  assign core_active = (tx_toggle_sync != tx_toggle_core_q) || (tx_toggle_core_q != tx_toggle_seen_q) ||
                       core_hold || core_hold_prev_q;

endmodule
