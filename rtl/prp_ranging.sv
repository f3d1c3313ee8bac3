// Two-way range of each detected peer from its first path and peer state
//
// Every fp_start queues the occasion's timing context (the arrival offset,
// stamp validity, epoch and peer count), so an occasion can wait while the
// reports of the one before are held up. For each first-path result we read
// the slot's peer-state word, subtract the reply delay, write a valid range
// back into the word's upper half and offer the result to the reports. The
// first path holds its result until the report has taken it, so its fields
// pass straight through.
module prp_ranging (
  input  logic        core_clk,
  input  logic        ranging_gclk,
  input  logic        core_rst_n,
  output logic        ranging_clk_en,

  input  logic        fp_start,
  input  logic [3:0]  fp_peers,
  input  logic        fp_valid,
  output logic        fp_ready,
  input  logic [4:0]  fp_slot,
  input  logic        fp_detected,
  input  logic [11:0] fp_value,
  input  logic [1:0]  fp_hyp,
  input  logic [31:0] fp_peak,
  input  logic [31:0] fp_noise,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] occ_start_time,
  input  logic [31:0] occ_tx_stamp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        occ_tx_valid,
  input  logic [7:0]  occ_epoch,
  input  logic [15:0] cal_offset,
  input  logic        occasion_running,

  input  logic        peer_wr_valid,
  output logic        peer_wr_ready,
  input  logic [5:0]  peer_wr_slot,
  input  logic [63:0] peer_wr_data,

  output logic        peer_ram_enable,
  output logic        peer_ram_write,
  output logic [5:0]  peer_ram_addr,
  output logic [63:0] peer_ram_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] peer_ram_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        rng_valid,
  input  logic        rng_ready,
  output logic [4:0]  rng_slot,
  output logic [3:0]  rng_status,
  output logic [31:0] rng_range,
  output logic [11:0] rng_first_path,
  output logic [1:0]  rng_hyp,
  output logic [31:0] rng_peak,
  output logic [31:0] rng_noise,
  output logic [7:0]  rng_epoch,
  output logic        rng_last,
  output logic        occ_done
);

  // Two contexts are enough. The first path takes an occasion only once the
  // report has taken the last result of the one before it, so a third
  // fp_start cannot come while two occasions are still being ranged.
  localparam int CONTEXTS = 2;

  typedef enum logic [1:0] {
    PEER_IDLE,
    PEER_READ,
    PEER_DATA,
    PEER_RANGE
  } peer_state_t;

  logic        clock_enable_q;
  logic        start_pending_q;
  logic        running_input_q;
  logic        occ_done_q;
  logic        active;
  logic        push;

  logic [2:0]  start_last_peer;
  logic [31:0] start_offset;
  logic [31:0] context_offset_q [CONTEXTS];
  logic [7:0]  context_epoch_q [CONTEXTS];
  logic [2:0]  context_last_peer_q [CONTEXTS];
  logic        context_stamp_q [CONTEXTS];
  logic        context_head_q;
  logic        context_tail_q;
  logic [1:0]  context_count_q;
  logic        context_ready;
  logic        context_full;
  logic [31:0] head_offset;
  logic [2:0]  head_last_peer;
  logic        head_stamp;

  peer_state_t peer_state_q;
  logic [2:0]  peer_index_q;
  logic        peer_start;
  logic        rng_taken;
  logic        write_taken;
  logic [31:0] reply_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] round_trip;
  /* verilator lint_on UNUSEDSIGNAL */

  logic        ram_enable_q;
  logic [5:0]  ram_addr_q;

  logic        rng_valid_q;
  logic [2:0]  rng_flags_q;
  logic [31:0] rng_range_q;

  // Wake-up on the ungated clock
  assign active = context_ready | (peer_state_q != PEER_IDLE) | rng_valid_q | ram_enable_q;
  assign push = start_pending_q & ~context_full;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clock_enable_q <= 1'b1;
      start_pending_q <= 1'b0;
      running_input_q <= 1'b0;
      occ_done_q <= 1'b0;
    end else begin
      clock_enable_q <= fp_start | start_pending_q | fp_valid | peer_wr_valid | active;
      if (fp_start) begin
        start_pending_q <= 1'b1;
      end else if (push && clock_enable_q) begin
        start_pending_q <= 1'b0;
      end
      running_input_q <= occasion_running;
      occ_done_q <= rng_taken & rng_last;
    end
  end

  assign ranging_clk_en = clock_enable_q;
  assign occ_done = occ_done_q;

  // Occasion contexts
  always_comb begin
    if (fp_peers == 4'd0) begin
      start_last_peer = 3'd0;
    end else if (fp_peers > 4'd8) begin
      start_last_peer = 3'd7;
    end else begin
      start_last_peer = 3'(fp_peers - 4'd1);
    end
  end

  // The arrival offset 64 * (start_time - t_tx) - CAL_OFFSET is taken once per
  // occasion, in 32 bits, so only the low 26 bits of each time matter.
  assign start_offset = {occ_start_time[25:0], 6'd0} - {occ_tx_stamp[25:0], 6'd0} - {16'd0, cal_offset};

  assign context_ready = context_count_q != 2'd0;
  assign context_full = context_count_q == 2'(CONTEXTS);
  assign head_offset = context_offset_q[context_head_q];
  assign head_last_peer = context_last_peer_q[context_head_q];
  assign head_stamp = context_stamp_q[context_head_q];

  always_ff @(posedge ranging_gclk) begin
    if (push) begin
      context_offset_q[context_tail_q] <= start_offset;
      context_epoch_q[context_tail_q] <= occ_epoch;
      context_last_peer_q[context_tail_q] <= start_last_peer;
      context_stamp_q[context_tail_q] <= occ_tx_valid;
    end
  end

  always_ff @(posedge ranging_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      context_head_q <= 1'b0;
      context_tail_q <= 1'b0;
      context_count_q <= 2'd0;
    end else begin
      if (push) begin
        context_tail_q <= ~context_tail_q;
      end
      if (rng_taken && rng_last) begin
        context_head_q <= ~context_head_q;
      end
      context_count_q <= context_count_q + {1'b0, push} - {1'b0, rng_taken & rng_last};
    end
  end

  // Hand-shakes. The first-path result and the report are taken together.
  assign peer_start = clock_enable_q & fp_valid & context_ready & (peer_state_q == PEER_IDLE) & ~rng_valid_q;
  assign rng_taken = rng_valid_q & rng_ready & clock_enable_q;
  assign fp_ready = rng_taken;
  assign peer_wr_ready = clock_enable_q & ~running_input_q & ~start_pending_q & ~context_ready
                       & (peer_state_q == PEER_IDLE) & ~ram_enable_q;
  assign write_taken = peer_wr_valid & peer_wr_ready;

  // Peer-state accesses
  always_ff @(posedge ranging_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      peer_state_q <= PEER_IDLE;
      peer_index_q <= 3'd0;
      ram_enable_q <= 1'b0;
      ram_addr_q <= 6'd0;
    end else begin
      ram_enable_q <= 1'b0;
      case (peer_state_q)
        PEER_IDLE: begin
          if (peer_start) begin
            ram_enable_q <= 1'b1;
            ram_addr_q <= {1'b0, fp_slot};
            peer_state_q <= PEER_READ;
          end
        end
        PEER_READ: begin
          peer_state_q <= PEER_DATA;
        end
        PEER_DATA: begin
          peer_state_q <= PEER_RANGE;
        end
        PEER_RANGE: begin
          ram_enable_q <= rng_flags_q[1];
          peer_state_q <= PEER_IDLE;
        end
        default: begin
          peer_state_q <= PEER_IDLE;
        end
      endcase
      if (rng_taken) begin
        peer_index_q <= rng_last ? 3'd0 : peer_index_q + 3'd1;
      end
    end
  end

  // A host write goes to the macro in the cycle it is taken, from the held
  // request, so that it needs no data register of its own. Ranging reads in
  // PEER_READ and writes the range back in the cycle after PEER_RANGE.
  assign peer_ram_enable = write_taken | ram_enable_q;
  assign peer_ram_write = write_taken | (peer_state_q == PEER_IDLE);
  assign peer_ram_addr = write_taken ? peer_wr_slot : ram_addr_q;
  assign peer_ram_wdata = write_taken ? peer_wr_data : {rng_range_q, reply_q};

  // Peer-state read data go straight into a register at the macro's pins
  always_ff @(posedge ranging_gclk) begin
    if (peer_state_q == PEER_DATA) begin
      reply_q <= peer_ram_rdata[31:0];
    end
  end

  assign round_trip = head_offset + {20'd0, fp_value} - reply_q;

  // Result towards the reports
  always_ff @(posedge ranging_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rng_valid_q <= 1'b0;
      rng_flags_q <= 3'd0;
      rng_range_q <= 32'd0;
    end else begin
      if (peer_start) begin
        rng_flags_q <= {fp_detected, fp_detected & head_stamp, peer_index_q == head_last_peer};
      end
      if (peer_state_q == PEER_RANGE) begin
        rng_range_q <= rng_flags_q[1] ? {round_trip[31], round_trip[31:1]} : 32'd0;
        rng_valid_q <= 1'b1;
      end else if (rng_taken) begin
        rng_valid_q <= 1'b0;
      end
    end
  end

  assign rng_valid = rng_valid_q;
  assign rng_slot = fp_slot;
  assign rng_status = {rng_flags_q, 1'b0};
  assign rng_range = rng_range_q;
  assign rng_first_path = fp_value;
  assign rng_hyp = fp_hyp;
  assign rng_peak = fp_peak;
  assign rng_noise = fp_noise;
  assign rng_epoch = context_epoch_q[context_head_q];
  assign rng_last = rng_flags_q[0];

endmodule
