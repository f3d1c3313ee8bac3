// Pass sequencing: stream acceptance, reference window and drain slots.
// A pass starts with the first sample that finds a descriptor queued, and
// references before the lag base are marked invalid as they enter. Once the
// last sample is in the accumulators the bank drains one slot per cycle. Slots
// run from the even lag at or below the base up to an odd lag, so that every
// profile word sees its even and then its odd lag, and a slot outside the pass
// shifts nothing.
module corr_ctrl
  import prp_pkg::LAGS;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       pass_queued,
  input  logic [5:0] pass_lag_base,
  input  logic       pass_abort,
  input  logic       pass_finish,

  input  logic       in_valid,
  input  logic       in_first,
  input  logic       in_last,
  output logic       accept,
  output logic       accept_first,
  output logic       accept_ref_valid,

  input  logic       sample_valid,
  input  logic       sample_last,

  output logic       drain_shift,
  output logic       slot_start,
  output logic       slot_end,
  output logic       slot_store,
  output logic       slot_last,
  output logic [4:0] slot_word,
  output logic       readout_hold
);

  // Lags of a pass that an earlier pass of the window has stored
  function automatic logic [5:0] store_skip_of(input logic [5:0] base);
    logic [6:0] first_stored;
    if (base == 6'd0) begin
      first_stored = 7'd0;
    end else if (7'(base) <= 7'(LAGS)) begin
      first_stored = 7'(LAGS);
    end else if (7'(base) <= 7'(2 * LAGS)) begin
      first_stored = 7'(2 * LAGS);
    end else begin
      first_stored = 7'(3 * LAGS);
    end
    return 6'(first_stored - 7'(base));
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    STREAM,
    TAIL,
    DRAIN,
    FLUSH
  } state_t;

  state_t     state;
  logic       start;
  logic [5:0] ref_skip;
  logic [5:0] ref_skip_now;
  logic [6:0] drain_lag;
  logic       drain_lead;
  logic [5:0] drain_left;
  logic [5:0] store_skip;
  logic       slot_go;
  logic       shift_now;
  logic [5:0] left_after;
  logic       last_now;

  // Stream acceptance
  assign start = (state == IDLE) & pass_queued & in_valid & in_first;
  assign accept = ~pass_abort & (start | ((state == STREAM) & in_valid));
  assign accept_first = ~pass_abort & start;

  // References before the lag base do not exist
  assign ref_skip_now = accept_first ? pass_lag_base : ref_skip;
  assign accept_ref_valid = (ref_skip_now == 6'd0);

  // Loaded at the first sample (no reset)
  always_ff @(posedge clk) begin
    if (accept) begin
      ref_skip <= ref_skip_now - {5'd0, ~accept_ref_valid};
    end
  end

  // Pass state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (pass_abort) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start && in_last) begin
            state <= TAIL;
          end else if (start) begin
            state <= STREAM;
          end
        end
        STREAM: begin
          if (in_valid & in_last) begin
            state <= TAIL;
          end
        end
        TAIL: begin
          if (sample_valid & sample_last) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (last_now) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (pass_finish) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Readout waits from the last sample to the last write
  assign readout_hold = (accept & in_last) | (state == TAIL) | (state == DRAIN) | (state == FLUSH);

  // Next drain slot
  assign slot_go = ((state == TAIL) & sample_valid & sample_last) | (state == DRAIN);
  assign shift_now = ~drain_lead & (drain_left != 6'd0);
  assign left_after = drain_left - {5'd0, shift_now};
  assign last_now = drain_lag[0] & (left_after == 6'd0);

  // Drain counters, loaded at the first sample (no reset)
  always_ff @(posedge clk) begin
    if (accept_first) begin
      drain_lag <= {1'b0, pass_lag_base[5:1], 1'b0};
      drain_lead <= pass_lag_base[0];
      drain_left <= 6'(LAGS);
      store_skip <= store_skip_of(pass_lag_base);
    end else if (slot_go) begin
      drain_lag <= drain_lag + 7'd1;
      drain_lead <= 1'b0;
      drain_left <= left_after;
      if (shift_now && (store_skip != 6'd0)) begin
        store_skip <= store_skip - 6'd1;
      end
    end
  end

  // Slot register, read by the bank, the squarer and the store
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_shift <= 1'b0;
      slot_start <= 1'b0;
      slot_end <= 1'b0;
      slot_store <= 1'b0;
      slot_last <= 1'b0;
    end else if (slot_go & ~pass_abort) begin
      drain_shift <= shift_now;
      slot_start <= ~drain_lag[0];
      slot_end <= drain_lag[0];
      slot_store <= shift_now & (store_skip == 6'd0) & ~drain_lag[6];
      slot_last <= last_now;
    end else begin
      drain_shift <= 1'b0;
      slot_start <= 1'b0;
      slot_end <= 1'b0;
      slot_store <= 1'b0;
      slot_last <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    slot_word <= drain_lag[5:1];
  end

endmodule
