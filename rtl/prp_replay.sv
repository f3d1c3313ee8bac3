// Replay engine and broadcast pipeline. We replay each captured half once
// for every peer and lag window of its occasion, reading the half and the
// peer's references in every cycle of a stream. A pass's descriptor goes out
// while the previous pass streams, and its stream starts once all four
// partitions have answered pass_done. Every read reaches the bc_ outputs four
// register stages after the SRAM read (pin rows, select, band centre, near the
// partition pins).
module prp_replay
  import prp_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  replay_gclk,
  input  logic                  core_rst_n,
  output logic                  replay_clk_en,
  input  logic                  smp_hold,

  input  logic [1:0]            half_full_toggle,
  input  logic [31:0]           half_start_time0,
  input  logic [31:0]           half_start_time1,
  output logic [1:0]            half_release_toggle,
  input  logic [7:0]            epoch,
  input  logic [31:0]           tx_stamp,
  input  logic                  tx_stamp_valid,

  output logic [1:0]            cap_rd_enable,
  output logic [8:0]            cap_rd_addr,
  input  logic [31:0]           cap_rd_data0,
  input  logic [31:0]           cap_rd_data1,

  input  logic                  ref_wr_valid,
  output logic                  ref_wr_ready,
  input  logic [9:0]            ref_wr_addr,
  input  logic [31:0]           ref_wr_data,
  output logic [1:0]            ref_ram_enable,
  output logic                  ref_ram_write,
  output logic [8:0]            ref_ram_addr,
  output logic [31:0]           ref_ram_wdata,
  input  logic [31:0]           ref_ram_rdata0,
  input  logic [31:0]           ref_ram_rdata1,

  input  logic [3:0]            occ_peers,
  input  logic [1:0]            occ_slot_bank,
  input  logic                  occ_accumulate,
  input  logic [63:0]           occ_hyp_steps,
  output logic                  occ_captured,
  output logic                  occ_start,
  input  logic                  load_pending,
  output logic                  occ_refs_free,
  output logic                  occ_lost,
  input  logic                  fp_busy,

  output logic                  bc_valid,
  output logic [7:0]            bc_sample,
  output logic [1:0]            bc_ref,
  output logic                  bc_first,
  output logic                  bc_last,
  output logic                  pass_start,
  output logic [4:0]            pass_peer,
  output logic [5:0]            pass_lag_base,
  output logic                  pass_accumulate,
  output logic                  pass_abort,
  output logic [63:0]           hyp_phase_steps,
  input  logic [PARTITIONS-1:0] pass_done,

  output logic                  fp_start,
  output logic [3:0]            fp_peers,
  output logic [1:0]            fp_slot_bank,
  output logic [31:0]           occ_start_time,
  output logic [7:0]            occ_epoch,
  output logic [31:0]           occ_tx_stamp,
  output logic                  occ_tx_valid
);

  // Lag windows
  localparam int WINDOWS = (WINDOW_LAGS + LAGS - 1) / LAGS;
  localparam int LAST_LAG_BASE = WINDOW_LAGS - LAGS;
  localparam logic [1:0] LAST_WINDOW = 2'(WINDOWS - 1);
  localparam logic [10:0] LAST_SAMPLE = 11'(PASS_SAMPLES - 1);

  // fp_busy may rise up to this many cycles after fp_start
  localparam logic [1:0] FP_SETTLE_CYCLES = 2'd3;

  function automatic logic [5:0] window_lag_base(input logic [1:0] window);
    int base;
    base = int'(window) * LAGS;
    if (base > LAST_LAG_BASE) begin
      base = LAST_LAG_BASE;
    end
    return 6'(base);
  endfunction

  function automatic logic [7:0] word_sample(input logic [31:0] word, input logic [1:0] lane);
    return word[8*lane +: 8];
  endfunction

  function automatic logic [1:0] word_symbol(input logic [31:0] word, input logic [3:0] lane);
    return word[2*lane +: 2];
  endfunction

  typedef enum logic [1:0] {
    REPLAY_IDLE,
    REPLAY_RUN,
    REPLAY_ABORT
  } replay_state_t;

  // Control that travels with a read
  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic       half;
    logic [1:0] sample_lane;
    logic       ref_valid;
    logic       ref_ram;
    logic [3:0] ref_lane;
  } read_tag_t;

  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic [7:0] sample;
    logic [1:0] symbol;
  } beat_t;

  replay_state_t state_q;
  logic          clk_en_q;

  // Half-full toggles
  logic [1:0] half_full_sync;
  logic [1:0] half_full_core_q;

  prp_sync #(
    .WIDTH (2)
  ) u_half_full_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (half_full_toggle),
    .sync_out (half_full_sync)
  );

  // One register past the synchronizer, so that a toggle cleared by a sample
  // reset is seen no earlier than the hold that the same reset raises
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      half_full_core_q <= 2'b00;
    end else begin
      half_full_core_q <= half_full_sync;
    end
  end

  logic [1:0] captured_seen_q;
  logic       next_captured_q;
  logic       half_captured;
  logic [1:0] half_seen_q;
  logic       next_half_q;
  logic       half_ready;
  logic [1:0] settle_q;
  logic       capture_seen;
  logic       start_occasion;

  assign half_captured = half_full_core_q[next_captured_q] != captured_seen_q[next_captured_q];
  assign half_ready = half_full_core_q[next_half_q] != half_seen_q[next_half_q];
  assign capture_seen = half_captured && !smp_hold;
  assign start_occasion = (state_q == REPLAY_IDLE) && half_ready && !fp_busy &&
                          (settle_q == 2'd0) && !smp_hold && !load_pending;

  // Pass schedule
  logic [PARTITIONS-1:0] pass_done_q;
  logic [PARTITIONS-1:0] done_mask_q;
  logic [3:0]            peers_q;
  logic [1:0]            slot_bank_q;
  logic                  half_q;
  logic [2:0]            descriptor_peer_q;
  logic [1:0]            descriptor_window_q;
  logic                  descriptor_ahead_q;
  logic                  descriptors_done_q;
  logic [2:0]            stream_peer_q;
  logic [1:0]            stream_window_q;
  logic                  streaming_q;
  logic                  awaiting_done_q;
  logic                  final_pass_q;
  logic [10:0]           sample_index_q;
  logic [11:0]           ref_index_q;
  logic                  descriptor_last_pass;
  logic                  stream_last_pass;
  logic                  issue_descriptor;
  logic                  pass_complete;
  logic                  start_stream;
  logic                  stream_end;
  logic                  pipeline_busy;
  logic                  fp_start_next;
  logic [31:0]           start_time_q;
  logic [7:0]            epoch_q;
  logic [31:0]           tx_stamp_q;
  logic                  tx_valid_q;

  assign descriptor_last_pass = (descriptor_window_q == LAST_WINDOW) && ({1'b0, descriptor_peer_q} == peers_q - 4'd1);
  assign stream_last_pass = (stream_window_q == LAST_WINDOW) && ({1'b0, stream_peer_q} == peers_q - 4'd1);

  assign issue_descriptor = (state_q == REPLAY_RUN) && !smp_hold && !descriptor_ahead_q && !descriptors_done_q;
  assign pass_complete = awaiting_done_q && ((done_mask_q | pass_done_q) == {PARTITIONS{1'b1}});
  assign start_stream = (state_q == REPLAY_RUN) && !smp_hold && descriptor_ahead_q && !streaming_q &&
                        (!awaiting_done_q || pass_complete);
  assign stream_end = streaming_q && (sample_index_q == LAST_SAMPLE);
  assign fp_start_next = (state_q == REPLAY_RUN) && !smp_hold && pass_complete && final_pass_q;

  always_ff @(posedge replay_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state_q <= REPLAY_IDLE;
      settle_q <= 2'd0;
      captured_seen_q <= 2'b00;
      next_captured_q <= 1'b0;
      half_seen_q <= 2'b00;
      next_half_q <= 1'b0;
      half_q <= 1'b0;
      half_release_toggle <= 2'b00;
      occ_captured <= 1'b0;
      occ_start <= 1'b0;
      occ_refs_free <= 1'b0;
      occ_lost <= 1'b0;
      pass_abort <= 1'b0;
      fp_start <= 1'b0;
    end else begin
      occ_captured <= 1'b0;
      occ_start <= 1'b0;
      occ_refs_free <= 1'b0;
      occ_lost <= 1'b0;
      pass_abort <= 1'b0;
      fp_start <= 1'b0;

      if (settle_q != 2'd0) begin
        settle_q <= settle_q - 2'd1;
      end

      // Report a capture as soon as its half is seen full. The half may then
      // wait behind a whole occasion before it starts.
      if (capture_seen) begin
        occ_captured <= 1'b1;
        captured_seen_q[next_captured_q] <= half_full_core_q[next_captured_q];
        next_captured_q <= !next_captured_q;
      end

      case (state_q)
        REPLAY_IDLE: begin
          if (start_occasion) begin
            state_q <= REPLAY_RUN;
            occ_start <= 1'b1;
            half_q <= next_half_q;
            next_half_q <= !next_half_q;
            half_seen_q[next_half_q] <= half_full_core_q[next_half_q];
          end
        end

        REPLAY_RUN: begin
          if (smp_hold) begin
            state_q <= REPLAY_ABORT;
          end else begin
            if (stream_end && stream_last_pass) begin
              occ_refs_free <= 1'b1;
              half_release_toggle[half_q] <= !half_release_toggle[half_q];
            end
            if (fp_start_next) begin
              state_q <= REPLAY_IDLE;
              settle_q <= FP_SETTLE_CYCLES;
              fp_start <= 1'b1;
            end
          end
        end

        // Let the reads already made reach the partitions, then abort
        REPLAY_ABORT: begin
          if (!pipeline_busy) begin
            state_q <= REPLAY_IDLE;
            pass_abort <= 1'b1;
            occ_lost <= 1'b1;
          end
        end

        default: begin
          state_q <= REPLAY_IDLE;
        end
      endcase

      // The sample-domain side clears its toggles under the same hold
      if (smp_hold) begin
        captured_seen_q <= 2'b00;
        next_captured_q <= 1'b0;
        half_seen_q <= 2'b00;
        next_half_q <= 1'b0;
        half_release_toggle <= 2'b00;
      end
    end
  end

  // Transmit stamp of each half, as it stands when the half is seen full. A
  // TX event during the replay belongs to the next exchange, so each occasion
  // carries its own stamp through to ranging.
  logic [31:0] half_tx_stamp_q [2];
  logic [1:0]  half_tx_valid_q;
  logic        start_tx_bypass;

  always_ff @(posedge replay_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      half_tx_stamp_q[0] <= '0;
      half_tx_stamp_q[1] <= '0;
      half_tx_valid_q <= 2'b00;
    end else if (capture_seen) begin
      half_tx_stamp_q[next_captured_q] <= tx_stamp;
      half_tx_valid_q[next_captured_q] <= tx_stamp_valid;
    end
  end

  // A half can be seen full and start in the same cycle
  assign start_tx_bypass = capture_seen && (next_captured_q == next_half_q);

  // Start time, sampled only once the half's toggle has been synchronized
  always_ff @(posedge replay_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      start_time_q <= '0;
      epoch_q <= '0;
      tx_stamp_q <= '0;
      tx_valid_q <= 1'b0;
    end else if (start_occasion) begin
      start_time_q <= next_half_q ? half_start_time1 : half_start_time0;
      epoch_q <= epoch;
      tx_stamp_q <= start_tx_bypass ? tx_stamp : half_tx_stamp_q[next_half_q];
      tx_valid_q <= start_tx_bypass ? tx_stamp_valid : half_tx_valid_q[next_half_q];
    end
  end

  // Occasion settings
  always_ff @(posedge replay_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      peers_q <= 4'd1;
      slot_bank_q <= 2'd0;
      pass_accumulate <= 1'b0;
      hyp_phase_steps <= '0;
      occ_start_time <= '0;
      occ_epoch <= '0;
      occ_tx_stamp <= '0;
      occ_tx_valid <= 1'b0;
      fp_peers <= 4'd1;
      fp_slot_bank <= 2'd0;
    end else begin
      if (start_occasion) begin
        peers_q <= occ_peers;
        slot_bank_q <= occ_slot_bank;
        pass_accumulate <= occ_accumulate;
        hyp_phase_steps <= occ_hyp_steps;
      end
      if (fp_start_next) begin
        fp_peers <= peers_q;
        fp_slot_bank <= slot_bank_q;
        occ_start_time <= start_time_q;
        occ_epoch <= epoch_q;
        occ_tx_stamp <= tx_stamp_q;
        occ_tx_valid <= tx_valid_q;
      end
    end
  end

  // Descriptors
  always_ff @(posedge replay_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      descriptor_peer_q <= 3'd0;
      descriptor_window_q <= 2'd0;
      descriptor_ahead_q <= 1'b0;
      descriptors_done_q <= 1'b0;
      pass_start <= 1'b0;
      pass_peer <= 5'd0;
      pass_lag_base <= 6'd0;
    end else begin
      pass_start <= 1'b0;
      if (start_occasion) begin
        descriptor_peer_q <= 3'd0;
        descriptor_window_q <= 2'd0;
        descriptor_ahead_q <= 1'b0;
        descriptors_done_q <= 1'b0;
      end else if (state_q != REPLAY_RUN) begin
        descriptor_ahead_q <= 1'b0;
      end else begin
        if (issue_descriptor) begin
          pass_start <= 1'b1;
          pass_peer <= {slot_bank_q, descriptor_peer_q};
          pass_lag_base <= window_lag_base(descriptor_window_q);
          descriptor_ahead_q <= 1'b1;
          if (descriptor_last_pass) begin
            descriptors_done_q <= 1'b1;
          end else if (descriptor_window_q == LAST_WINDOW) begin
            descriptor_window_q <= 2'd0;
            descriptor_peer_q <= descriptor_peer_q + 3'd1;
          end else begin
            descriptor_window_q <= descriptor_window_q + 2'd1;
          end
        end else if (start_stream) begin
          descriptor_ahead_q <= 1'b0;
        end
      end
    end
  end

  // Streams and pass completion
  always_ff @(posedge replay_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pass_done_q <= '0;
      done_mask_q <= '0;
      stream_peer_q <= 3'd0;
      stream_window_q <= 2'd0;
      streaming_q <= 1'b0;
      awaiting_done_q <= 1'b0;
      final_pass_q <= 1'b0;
      sample_index_q <= 11'd0;
      ref_index_q <= 12'd0;
    end else begin
      pass_done_q <= (state_q == REPLAY_RUN) ? pass_done : '0;

      if (start_occasion) begin
        stream_peer_q <= 3'd0;
        stream_window_q <= 2'd0;
        streaming_q <= 1'b0;
        awaiting_done_q <= 1'b0;
        final_pass_q <= 1'b0;
      end else if (state_q != REPLAY_RUN || smp_hold) begin
        streaming_q <= 1'b0;
        awaiting_done_q <= 1'b0;
      end else begin
        if (pass_complete) begin
          awaiting_done_q <= 1'b0;
        end

        if (start_stream) begin
          streaming_q <= 1'b1;
          sample_index_q <= 11'd0;
          ref_index_q <= 12'd0 - 12'(window_lag_base(stream_window_q));
        end else if (streaming_q) begin
          sample_index_q <= sample_index_q + 11'd1;
          ref_index_q <= ref_index_q + 12'd1;
        end

        // The next pass's peer and window are set up once the last read is made
        if (stream_end) begin
          streaming_q <= 1'b0;
          awaiting_done_q <= 1'b1;
          done_mask_q <= '0;
          final_pass_q <= stream_last_pass;
          if (stream_window_q == LAST_WINDOW) begin
            stream_window_q <= 2'd0;
            stream_peer_q <= stream_peer_q + 3'd1;
          end else begin
            stream_window_q <= stream_window_q + 2'd1;
          end
        end else if (awaiting_done_q) begin
          done_mask_q <= done_mask_q | pass_done_q;
        end
      end
    end
  end

  // SRAM reads and reference writes
  logic ref_read;
  logic ref_write;

  assign ref_read = streaming_q && !ref_index_q[11];
  assign ref_wr_ready = clk_en_q && !streaming_q;
  assign ref_write = ref_wr_valid && ref_wr_ready;

  assign cap_rd_enable[0] = streaming_q && !half_q;
  assign cap_rd_enable[1] = streaming_q && half_q;
  assign cap_rd_addr = sample_index_q[10:2];

  assign ref_ram_enable[0] = streaming_q ? (ref_read && !stream_peer_q[2]) : (ref_write && !ref_wr_addr[9]);
  assign ref_ram_enable[1] = streaming_q ? (ref_read && stream_peer_q[2]) : (ref_write && ref_wr_addr[9]);
  assign ref_ram_write = !streaming_q;
  assign ref_ram_addr = streaming_q ? {stream_peer_q[1:0], ref_index_q[10:4]} : ref_wr_addr[8:0];
  assign ref_ram_wdata = ref_wr_data;

  // Broadcast pipeline
  read_tag_t   read_tag;
  read_tag_t   read_tag_q;
  read_tag_t   pin_tag_q;
  logic [31:0] cap_pin0_q;
  logic [31:0] cap_pin1_q;
  logic [31:0] ref_pin0_q;
  logic [31:0] ref_pin1_q;
  beat_t       select;
  beat_t       select_q;
  beat_t       centre_q;
  beat_t       near_q;

  assign read_tag.valid = streaming_q;
  assign read_tag.first = streaming_q && (sample_index_q == 11'd0);
  assign read_tag.last = streaming_q && (sample_index_q == LAST_SAMPLE);
  assign read_tag.half = half_q;
  assign read_tag.sample_lane = sample_index_q[1:0];
  assign read_tag.ref_valid = ref_read;
  assign read_tag.ref_ram = stream_peer_q[2];
  assign read_tag.ref_lane = ref_index_q[3:0];

  // SRAM outputs go straight into the pin rows, with no enable in front
  always_ff @(posedge replay_gclk) begin
    cap_pin0_q <= cap_rd_data0;
    cap_pin1_q <= cap_rd_data1;
    ref_pin0_q <= ref_ram_rdata0;
    ref_pin1_q <= ref_ram_rdata1;
  end

  assign select.valid = pin_tag_q.valid;
  assign select.first = pin_tag_q.first;
  assign select.last = pin_tag_q.last;
  assign select.sample = pin_tag_q.valid ?
                         word_sample(pin_tag_q.half ? cap_pin1_q : cap_pin0_q, pin_tag_q.sample_lane) :
                         8'd0;
  assign select.symbol = pin_tag_q.ref_valid ?
                            word_symbol(pin_tag_q.ref_ram ? ref_pin1_q : ref_pin0_q, pin_tag_q.ref_lane) :
                            2'd0;

  always_ff @(posedge replay_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_tag_q <= '0;
      pin_tag_q <= '0;
      select_q <= '0;
      centre_q <= '0;
      near_q <= '0;
    end else begin
      read_tag_q <= read_tag;
      pin_tag_q <= read_tag_q;
      select_q <= select;
      centre_q <= select_q;
      near_q <= centre_q;
    end
  end

  assign pipeline_busy = streaming_q || read_tag_q.valid || pin_tag_q.valid || select_q.valid ||
                         centre_q.valid || near_q.valid;

  assign bc_valid = near_q.valid;
  assign bc_first = near_q.first;
  assign bc_last = near_q.last;
  assign bc_sample = near_q.sample;
  assign bc_ref = near_q.symbol;

  // Clock enable
  logic wake;

  assign wake = smp_hold || ref_wr_valid || half_captured || (half_ready && !fp_busy) ||
                (state_q != REPLAY_IDLE) || (settle_q != 2'd0) || pass_abort || occ_lost;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clk_en_q <= 1'b0;
    end else begin
      clk_en_q <= wake;
    end
  end

  assign replay_clk_en = clk_en_q;

  // Broadcast latency: a read made at one core edge reaches the bc_ outputs
  // at the fourth edge after it, so the partitions register it at the fifth.
  // The check runs on the ungated clock to catch a gate that closes mid-stream.
  // It starts five edges after a core reset, since the samples it looks back
  // to are cleared by the reset. The hold-off is an OR term rather than an
  // implication, which the four-state simulator cannot parse.
  logic core_in_reset;
  logic stream_read;

  assign core_in_reset = !core_rst_n;
  assign stream_read = clk_en_q && streaming_q;

  broadcast_latency: assert property (@(posedge core_clk) disable iff (core_in_reset)
    $past(core_in_reset, 1) || $past(core_in_reset, 2) || $past(core_in_reset, 3) ||
    $past(core_in_reset, 4) || $past(core_in_reset, 5) ||
    (bc_valid == $past(stream_read, 5) &&
     bc_first == $past(stream_read && sample_index_q == 11'd0, 5) &&
     bc_last == $past(stream_read && sample_index_q == LAST_SAMPLE, 5)));

  broadcast_data: assert property (@(posedge core_clk) disable iff (core_in_reset)
    $past(core_in_reset, 1) || $past(core_in_reset, 2) || $past(core_in_reset, 3) ||
    $past(core_in_reset, 4) || $past(core_in_reset, 5) ||
    (bc_sample == $past(read_tag_q.valid ?
                        word_sample(read_tag_q.half ? cap_rd_data1 : cap_rd_data0, read_tag_q.sample_lane) :
                        8'd0, 4) &&
     bc_ref == $past(read_tag_q.ref_valid ?
                     word_symbol(read_tag_q.ref_ram ? ref_ram_rdata1 : ref_ram_rdata0, read_tag_q.ref_lane) :
                     2'd0, 4)));

endmodule
