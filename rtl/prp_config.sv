// Packet decoder, registers and occasion state. We decode each inbound header
// while it is still at the head of the inbound FIFO, so that a packet that
// must wait (a load while a captured or replaying occasion uses references or
// peer state, a capture update while one is in flight) holds back the link.
// No packet waits for a capture, so a CANCEL behind it always gets through.
// The unit also counts armed and running occasions and turns timeouts,
// cancels and sample-domain resets into LOST reports.
module prp_config
  import prp_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  config_gclk,
  input  logic                  core_rst_n,
  output logic                  config_clk_en,
  input  logic                  host_hold,
  input  logic                  smp_hold,

  input  logic [31:0]           in_word,
  input  logic                  in_valid,
  output logic                  in_ready,

  output logic [15:0]           cap_cfg_data,
  output logic                  cap_cfg_req_toggle,
  input  logic                  cap_cfg_ack_toggle,

  output logic [3:0]            occ_peers,
  output logic [1:0]            occ_slot_bank,
  output logic                  occ_accumulate,
  output logic [63:0]           occ_hyp_steps,
  output logic [7:0]            threshold_factor,
  output logic [15:0]           cal_offset,
  input  logic                  occ_captured,
  input  logic                  occ_start,
  input  logic                  occ_refs_free,
  input  logic                  occ_done,
  input  logic                  occ_lost,
  output logic                  occasion_running,
  output logic                  load_pending,

  output logic                  ref_wr_valid,
  input  logic                  ref_wr_ready,
  output logic [9:0]            ref_wr_addr,
  output logic [31:0]           ref_wr_data,
  output logic                  peer_wr_valid,
  input  logic                  peer_wr_ready,
  output logic [5:0]            peer_wr_slot,
  output logic [63:0]           peer_wr_data,
  output logic                  reg_rd_valid,
  input  logic                  reg_rd_ready,
  output logic [7:0]            reg_rd_addr,
  output logic [31:0]           reg_rd_data,
  output logic                  reg_rd_after_lost,
  output logic                  lost_valid,
  input  logic                  lost_ready,
  output logic [1:0]            lost_reason,
  output logic [9:0]            lost_pending,

  input  logic [7:0]            epoch,
  input  logic                  tx_stamp_valid,
  input  logic [31:0]           time_core,
  input  logic [PARTITIONS-1:0] corr_busy
);

  // Opcodes and addresses
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_REF_LOAD = 8'h03;
  localparam logic [7:0] OP_PEER_LOAD = 8'h04;
  localparam logic [7:0] OP_ARM = 8'h05;
  localparam logic [7:0] OP_CANCEL = 8'h06;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CAP_CFG = 8'h01;
  localparam logic [7:0] ADDR_OCC_CFG = 8'h02;
  localparam logic [7:0] ADDR_THRESHOLD = 8'h03;
  localparam logic [7:0] ADDR_CAL_OFFSET = 8'h04;
  localparam logic [7:0] ADDR_TIMEOUT = 8'h05;
  localparam logic [7:0] ADDR_HYP_STEP0 = 8'h08;
  localparam logic [7:0] ADDR_HYP_STEP1 = 8'h09;
  localparam logic [7:0] ADDR_HYP_STEP2 = 8'h0A;
  localparam logic [7:0] ADDR_HYP_STEP3 = 8'h0B;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [7:0] ADDR_OCCASIONS = 8'h11;
  localparam logic [7:0] ADDR_TIME = 8'h12;

  localparam logic [31:0] BLOCK_ID = 32'h5052_5001;

  localparam logic [15:0] REF_LOAD_WORDS = 16'd128;
  localparam logic [15:0] PEER_LOAD_WORDS = 16'd2;

  localparam logic [1:0] LOST_TIMEOUT = 2'd0;
  localparam logic [1:0] LOST_CANCEL = 2'd1;
  localparam logic [1:0] LOST_SAMPLE_RESET = 2'd2;

  // An ARM beyond this many pending arms is dropped as a bad packet
  localparam logic [7:0] ARMS_PENDING_MAX = 8'd255;

  // Cycles after a cancel's acknowledge in which an occ_captured still counts
  localparam logic [1:0] CANCEL_WINDOW_LAST = 2'd3;

  typedef enum logic [2:0] {
    RX_HEADER,
    RX_WRITE,
    RX_REF,
    RX_PEER_LOW,
    RX_PEER_HIGH,
    RX_SKIP
  } rx_state_t;

  typedef enum logic [1:0] {
    CANCEL_IDLE,
    CANCEL_WAIT_ACK,
    CANCEL_WINDOW
  } cancel_state_t;

  logic clk_en_q;

  // Acknowledge toggle from the sample domain
  logic cap_cfg_ack_sync;
  logic cap_cfg_ack_core_q;

  prp_sync u_cap_cfg_ack_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (cap_cfg_ack_toggle),
    .sync_out (cap_cfg_ack_sync)
  );

  // One register past the synchronizer, so that a toggle cleared by a sample
  // reset is seen no earlier than the hold that the same reset raises
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cap_cfg_ack_core_q <= 1'b0;
    end else begin
      cap_cfg_ack_core_q <= cap_cfg_ack_sync;
    end
  end

  // Occasion events
  // The pulses come from other gated units and may arrive while our clock is
  // stopped, so each one is held on the ungated clock until we have run.
  logic [4:0] event_pulse;
  logic [4:0] event_flag_q;
  logic [4:0] occasion_event;
  logic       start_event;
  logic       refs_free_event;
  logic       done_event;
  logic       lost_event;
  logic       captured_event;

  assign event_pulse = {occ_captured, occ_lost, occ_done, occ_refs_free, occ_start};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_flag_q <= 5'b00000;
    end else if (clk_en_q) begin
      event_flag_q <= 5'b00000;
    end else begin
      event_flag_q <= event_flag_q | event_pulse;
    end
  end

  assign occasion_event = event_pulse | event_flag_q;
  assign start_event = occasion_event[0];
  assign refs_free_event = occasion_event[1];
  assign done_event = occasion_event[2];
  assign lost_event = occasion_event[3];
  assign captured_event = occasion_event[4];

  // Registers
  logic [3:0]  cap_shift_q;
  logic [3:0]  peers_field_q;
  logic [15:0] timeout_q;
  logic [7:0]  bad_packets_q;
  logic [15:0] completed_count_q;
  logic [15:0] lost_count_q;

  assign occ_peers = (peers_field_q == 4'd0) ? 4'd1 :
                     (peers_field_q > 4'd8) ? 4'd8 :
                     peers_field_q;

  // Occasion state
  // References and peer state are locked only by an occasion that has
  // captured, since one that waits for its capture may wait for good.
  logic [7:0] arms_pending_q;
  logic [1:0] captures_waiting_q;
  logic [1:0] occasions_active_q;
  logic       refs_in_use_q;
  logic       occasion_armed;
  logic       refs_locked;
  logic       peer_locked;
  logic [7:0] arms_after_capture;
  logic [1:0] waiting_after_start;

  assign occasion_armed = (arms_pending_q != 8'd0) || (captures_waiting_q != 2'd0);
  assign refs_locked = (captures_waiting_q != 2'd0) || refs_in_use_q;
  assign peer_locked = (captures_waiting_q != 2'd0) || (occasions_active_q != 2'd0);
  assign arms_after_capture = (captured_event && arms_pending_q != 8'd0) ? arms_pending_q - 8'd1 :
                              arms_pending_q;

  // A capture and its start can arrive together
  always_comb begin
    waiting_after_start = captures_waiting_q;
    if (captured_event && waiting_after_start != 2'd3) begin
      waiting_after_start = waiting_after_start + 2'd1;
    end
    if (start_event && waiting_after_start != 2'd0) begin
      waiting_after_start = waiting_after_start - 2'd1;
    end
  end

  function automatic logic [31:0] register_value(input logic [7:0] address);
    case (address)
      ADDR_ID:         return BLOCK_ID;
      ADDR_CAP_CFG:    return {28'd0, cap_shift_q};
      ADDR_OCC_CFG:    return {23'd0, occ_accumulate, 2'd0, occ_slot_bank, peers_field_q};
      ADDR_THRESHOLD:  return {24'd0, threshold_factor};
      ADDR_CAL_OFFSET: return {16'd0, cal_offset};
      ADDR_TIMEOUT:    return {16'd0, timeout_q};
      ADDR_HYP_STEP0:  return {16'd0, occ_hyp_steps[15:0]};
      ADDR_HYP_STEP1:  return {16'd0, occ_hyp_steps[31:16]};
      ADDR_HYP_STEP2:  return {16'd0, occ_hyp_steps[47:32]};
      ADDR_HYP_STEP3:  return {16'd0, occ_hyp_steps[63:48]};
      ADDR_STATUS:     return {bad_packets_q, 7'd0, tx_stamp_valid, epoch, corr_busy, 1'b0,
                               refs_locked, occasion_running, occasion_armed};
      ADDR_OCCASIONS:  return {lost_count_q, completed_count_q};
      ADDR_TIME:       return time_core;
      default:         return 32'd0;
    endcase
  endfunction

  // Capture update channel
  logic          resend_q;
  logic          timeout_expired_q;
  cancel_state_t cancel_state_q;
  logic [1:0]    cancel_reason_q;
  logic [1:0]    cancel_window_q;
  logic [5:0]    cap_cfg_q;
  logic          update_in_flight;
  logic          channel_free;
  logic [3:0]    shift_limited;

  assign update_in_flight = cap_cfg_req_toggle != cap_cfg_ack_core_q;
  assign channel_free = !update_in_flight && !smp_hold && !resend_q && !timeout_expired_q &&
                        (cancel_state_q == CANCEL_IDLE);
  assign shift_limited = (cap_shift_q > 4'd8) ? 4'd8 : cap_shift_q;
  assign cap_cfg_data = {10'd0, cap_cfg_q};

  // LOST report queue
  // Each entry is a run of losses with one reason, since one event can lose
  // every pending arm. A run with the reason of the newest entry joins it.
  logic [1:0] lost_run_reason_q [4];
  logic [8:0] lost_run_count_q [4];
  logic [2:0] lost_runs_q;
  logic [1:0] lost_head_q;
  logic [9:0] lost_pending_q;
  logic [9:0] register_lost_ahead_q;
  logic       lost_pop;
  logic [8:0] lost_push_count;
  logic [1:0] lost_push_reason;
  logic [8:0] lost_push_count_q;
  logic [1:0] lost_push_reason_q;

  assign lost_valid = lost_runs_q != 3'd0;
  assign lost_reason = lost_run_reason_q[lost_head_q];
  assign lost_pop = lost_valid && lost_ready;
  assign lost_pending = lost_pending_q;
  assign reg_rd_after_lost = register_lost_ahead_q != 10'd0;

  // Inbound decoder
  rx_state_t   rx_state_q;
  logic [15:0] rx_count_q;
  logic [8:0]  rx_addr_q;
  logic [2:0]  rx_peer_q;
  logic [7:0]  opcode;
  logic [7:0]  index;
  logic [15:0] length;
  logic        ref_load_valid;
  logic        peer_load_valid;
  logic        arm_allowed;
  logic        arms_full;
  logic        time_unsettled;
  logic        load_header_ready;
  logic        header_go;
  logic        word_go;
  logic        take;
  logic        ref_slot_free;
  logic        write_cap_cfg;

  assign opcode = in_word[31:24];
  assign index = in_word[23:16];
  assign length = in_word[15:0];

  assign ref_load_valid = (index < 8'd8) && (length == REF_LOAD_WORDS);
  assign peer_load_valid = (index < 8'd64) && (length == PEER_LOAD_WORDS);
  assign arm_allowed = channel_free && !lost_valid && (lost_push_count_q == 9'd0);
  assign arms_full = arms_pending_q == ARMS_PENDING_MAX;
  assign load_header_ready = in_valid && (rx_state_q == RX_HEADER) &&
                             (((opcode == OP_REF_LOAD) && ref_load_valid && !refs_locked) ||
                              ((opcode == OP_PEER_LOAD) && peer_load_valid && !peer_locked && !peer_wr_valid));

  // A sample reset clears the Gray time base in many bits at once, so TIME is
  // not read while the hold that the same reset raises is up.
  assign time_unsettled = smp_hold && (index == ADDR_TIME);
  assign ref_slot_free = !ref_wr_valid || ref_wr_ready;
  assign write_cap_cfg = !rx_addr_q[8] && (rx_addr_q[7:0] == ADDR_CAP_CFG);

  always_comb begin
    case (opcode)
      OP_WRITE:     header_go = 1'b1;
      OP_READ:      header_go = !reg_rd_valid && !time_unsettled;
      OP_REF_LOAD:  header_go = !ref_load_valid || (!refs_locked && !captured_event);
      OP_PEER_LOAD: header_go = !peer_load_valid || (!peer_locked && !peer_wr_valid && !captured_event);
      OP_ARM:       header_go = arm_allowed;
      OP_CANCEL:    header_go = channel_free;
      default:      header_go = 1'b1;
    endcase
  end

  always_comb begin
    case (rx_state_q)
      RX_HEADER: word_go = header_go;
      RX_WRITE:  word_go = !write_cap_cfg || channel_free;
      RX_REF:    word_go = ref_slot_free;
      default:   word_go = 1'b1;
    endcase
  end

  assign take = clk_en_q && !host_hold && in_valid && word_go;
  assign in_ready = take;

  // Header and payload steps
  logic header_take;
  logic send_arm;
  logic send_cancel;
  logic send_cap_cfg;

  assign header_take = take && (rx_state_q == RX_HEADER);
  assign send_arm = header_take && (opcode == OP_ARM) && !arms_full;
  assign send_cancel = header_take && (opcode == OP_CANCEL);
  assign send_cap_cfg = take && (rx_state_q == RX_WRITE) && write_cap_cfg;

  always_ff @(posedge config_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rx_state_q <= RX_HEADER;
      rx_count_q <= 16'd0;
      rx_addr_q <= 9'd0;
      rx_peer_q <= 3'd0;
    end else if (host_hold) begin
      rx_state_q <= RX_HEADER;
      rx_count_q <= 16'd0;
    end else if (take) begin
      case (rx_state_q)
        RX_HEADER: begin
          rx_count_q <= length;
          rx_addr_q <= {1'b0, index};
          rx_peer_q <= index[2:0];
          if (length != 16'd0) begin
            rx_state_q <= RX_SKIP;
          end
          case (opcode)
            OP_WRITE: begin
              if (length != 16'd0) begin
                rx_state_q <= RX_WRITE;
              end
            end
            OP_REF_LOAD: begin
              if (ref_load_valid) begin
                rx_state_q <= RX_REF;
              end
            end
            OP_PEER_LOAD: begin
              if (peer_load_valid) begin
                rx_state_q <= RX_PEER_LOW;
              end
            end
            default: begin
            end
          endcase
        end

        RX_PEER_LOW: begin
          rx_count_q <= rx_count_q - 16'd1;
          rx_state_q <= RX_PEER_HIGH;
        end

        default: begin
          rx_count_q <= rx_count_q - 16'd1;
          if (!rx_addr_q[8]) begin
            rx_addr_q <= rx_addr_q + 9'd1;
          end
          if (rx_count_q == 16'd1) begin
            rx_state_q <= RX_HEADER;
          end
        end
      endcase
    end
  end

  // Bad packets
  always_ff @(posedge config_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bad_packets_q <= 8'd0;
    end else if (header_take) begin
      case (opcode)
        OP_WRITE, OP_READ, OP_CANCEL: begin
        end
        OP_ARM: begin
          if (arms_full) begin
            bad_packets_q <= bad_packets_q + 8'd1;
          end
        end
        OP_REF_LOAD: begin
          if (!ref_load_valid) begin
            bad_packets_q <= bad_packets_q + 8'd1;
          end
        end
        OP_PEER_LOAD: begin
          if (!peer_load_valid) begin
            bad_packets_q <= bad_packets_q + 8'd1;
          end
        end
        default: begin
          bad_packets_q <= bad_packets_q + 8'd1;
        end
      endcase
    end
  end

  // Register writes
  logic       write_word;
  logic [7:0] write_address;

  assign write_word = take && (rx_state_q == RX_WRITE) && !rx_addr_q[8];
  assign write_address = rx_addr_q[7:0];

  always_ff @(posedge config_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cap_shift_q <= 4'd4;
      peers_field_q <= 4'd8;
      occ_slot_bank <= 2'd0;
      occ_accumulate <= 1'b0;
      threshold_factor <= 8'h40;
      cal_offset <= 16'd0;
      timeout_q <= 16'h0040;
      occ_hyp_steps <= '0;
    end else if (write_word) begin
      case (write_address)
        ADDR_CAP_CFG: begin
          cap_shift_q <= in_word[3:0];
        end
        ADDR_OCC_CFG: begin
          peers_field_q <= in_word[3:0];
          occ_slot_bank <= in_word[5:4];
          occ_accumulate <= in_word[8];
        end
        ADDR_THRESHOLD:  threshold_factor <= in_word[7:0];
        ADDR_CAL_OFFSET: cal_offset <= in_word[15:0];
        ADDR_TIMEOUT:    timeout_q <= in_word[15:0];
        ADDR_HYP_STEP0:  occ_hyp_steps[15:0] <= in_word[15:0];
        ADDR_HYP_STEP1:  occ_hyp_steps[31:16] <= in_word[15:0];
        ADDR_HYP_STEP2:  occ_hyp_steps[47:32] <= in_word[15:0];
        ADDR_HYP_STEP3:  occ_hyp_steps[63:48] <= in_word[15:0];
        default: begin
        end
      endcase
    end
  end

  // Register reads
  always_ff @(posedge config_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reg_rd_valid <= 1'b0;
      reg_rd_addr <= 8'd0;
      reg_rd_data <= 32'd0;
    end else if (header_take && opcode == OP_READ) begin
      reg_rd_valid <= 1'b1;
      reg_rd_addr <= index;
      reg_rd_data <= register_value(index);
    end else if (reg_rd_ready) begin
      reg_rd_valid <= 1'b0;
    end
  end

  // LOST reports that a REGISTER report must follow: those of the losses
  // that its value counts
  always_ff @(posedge config_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      register_lost_ahead_q <= 10'd0;
    end else if (header_take && opcode == OP_READ) begin
      register_lost_ahead_q <= lost_pending_q - {9'd0, lost_pop};
    end else if (lost_pop && register_lost_ahead_q != 10'd0) begin
      register_lost_ahead_q <= register_lost_ahead_q - 10'd1;
    end
  end

  // References and peer state are written before an occasion starts
  assign load_pending = load_header_ready || (rx_state_q == RX_REF) || (rx_state_q == RX_PEER_LOW) ||
                        (rx_state_q == RX_PEER_HIGH) || ref_wr_valid || peer_wr_valid;

  // Reference and peer-state writes
  always_ff @(posedge config_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ref_wr_valid <= 1'b0;
      ref_wr_addr <= 10'd0;
      ref_wr_data <= 32'd0;
    end else if (take && rx_state_q == RX_REF) begin
      ref_wr_valid <= 1'b1;
      ref_wr_addr <= {rx_peer_q, 7'd0 - rx_count_q[6:0]};
      ref_wr_data <= in_word;
    end else if (ref_wr_ready) begin
      ref_wr_valid <= 1'b0;
    end
  end

  always_ff @(posedge config_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      peer_wr_valid <= 1'b0;
      peer_wr_slot <= 6'd0;
      peer_wr_data <= 64'd0;
    end else begin
      if (peer_wr_ready) begin
        peer_wr_valid <= 1'b0;
      end
      if (take && rx_state_q == RX_PEER_LOW) begin
        peer_wr_slot <= rx_addr_q[5:0];
        peer_wr_data[31:0] <= in_word;
      end
      if (take && rx_state_q == RX_PEER_HIGH) begin
        peer_wr_valid <= 1'b1;
        peer_wr_data[63:32] <= in_word;
      end
    end
  end

  // Capture updates
  logic cancel_resolve;

  assign cancel_resolve = (cancel_state_q == CANCEL_WINDOW) && (cancel_window_q == CANCEL_WINDOW_LAST) &&
                          !smp_hold;

  always_ff @(posedge config_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cap_cfg_req_toggle <= 1'b0;
      cap_cfg_q <= {2'b00, 4'd4};
      resend_q <= 1'b1;
      cancel_state_q <= CANCEL_IDLE;
      cancel_reason_q <= LOST_CANCEL;
      cancel_window_q <= 2'd0;
    end else if (smp_hold) begin
      // The sample side drops its toggles and arms under the same hold
      cap_cfg_req_toggle <= 1'b0;
      cap_cfg_q <= {2'b00, shift_limited};
      resend_q <= 1'b1;
      cancel_state_q <= CANCEL_IDLE;
    end else begin
      if (send_arm) begin
        cap_cfg_req_toggle <= !cap_cfg_req_toggle;
        cap_cfg_q <= {2'b01, shift_limited};
      end else if (send_cancel) begin
        cap_cfg_req_toggle <= !cap_cfg_req_toggle;
        cap_cfg_q <= {2'b10, shift_limited};
        cancel_state_q <= CANCEL_WAIT_ACK;
        cancel_reason_q <= LOST_CANCEL;
      end else if (send_cap_cfg) begin
        cap_cfg_req_toggle <= !cap_cfg_req_toggle;
        cap_cfg_q <= {2'b00, (in_word[3:0] > 4'd8) ? 4'd8 : in_word[3:0]};
      end else if (!update_in_flight && resend_q) begin
        cap_cfg_req_toggle <= !cap_cfg_req_toggle;
        cap_cfg_q <= {2'b00, shift_limited};
        resend_q <= 1'b0;
      end else if (!update_in_flight && timeout_expired_q && !captured_event &&
                   cancel_state_q == CANCEL_IDLE) begin
        cap_cfg_req_toggle <= !cap_cfg_req_toggle;
        cap_cfg_q <= {2'b10, shift_limited};
        cancel_state_q <= CANCEL_WAIT_ACK;
        cancel_reason_q <= LOST_TIMEOUT;
      end

      case (cancel_state_q)
        CANCEL_WAIT_ACK: begin
          if (!update_in_flight) begin
            cancel_state_q <= CANCEL_WINDOW;
            cancel_window_q <= 2'd0;
          end
        end
        CANCEL_WINDOW: begin
          cancel_window_q <= cancel_window_q + 2'd1;
          if (cancel_resolve) begin
            cancel_state_q <= CANCEL_IDLE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Timeout
  logic [9:0]  prescale_q;
  logic [15:0] timeout_units_q;
  logic        timeout_counting;

  assign timeout_counting = (arms_pending_q != 8'd0) && (timeout_q != 16'd0) && !captured_event &&
                            !timeout_expired_q && (cancel_state_q == CANCEL_IDLE) && !smp_hold;

  always_ff @(posedge config_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      prescale_q <= 10'd0;
      timeout_units_q <= 16'd0;
      timeout_expired_q <= 1'b0;
    end else begin
      if (!timeout_counting) begin
        prescale_q <= 10'd0;
        timeout_units_q <= 16'd0;
      end else if (timeout_units_q >= timeout_q) begin
        timeout_expired_q <= 1'b1;
      end else begin
        prescale_q <= prescale_q + 10'd1;
        if (prescale_q == 10'h3FF) begin
          timeout_units_q <= timeout_units_q + 16'd1;
        end
      end

      // A capture that arrives after expiry but before the cancel is sent ends
      // the expiry. The next pending arm then starts a fresh timeout.
      if (smp_hold || cancel_state_q != CANCEL_IDLE || captured_event) begin
        timeout_expired_q <= 1'b0;
      end
    end
  end

  // Arms, occasions and losses
  logic [8:0] arms_lost;

  always_comb begin
    arms_lost = 9'd0;
    lost_push_reason = LOST_SAMPLE_RESET;
    if (smp_hold) begin
      arms_lost = {1'b0, arms_after_capture} + {7'd0, waiting_after_start};
    end else if (cancel_resolve) begin
      arms_lost = {1'b0, arms_after_capture};
      lost_push_reason = cancel_reason_q;
    end
    lost_push_count = arms_lost + {8'd0, lost_event};
  end

  always_ff @(posedge config_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      arms_pending_q <= 8'd0;
      captures_waiting_q <= 2'd0;
      occasions_active_q <= 2'd0;
      occasion_running <= 1'b0;
      refs_in_use_q <= 1'b0;
      completed_count_q <= 16'd0;
      lost_count_q <= 16'd0;
    end else begin
      logic [1:0] active;

      if (smp_hold || cancel_resolve) begin
        arms_pending_q <= 8'd0;
      end else if (send_arm) begin
        arms_pending_q <= arms_after_capture + 8'd1;
      end else begin
        arms_pending_q <= arms_after_capture;
      end

      // Waiting halves are dropped on a sample hold
      if (smp_hold) begin
        captures_waiting_q <= 2'd0;
      end else begin
        captures_waiting_q <= waiting_after_start;
      end

      active = occasions_active_q;
      if (start_event && active != 2'd3) begin
        active = active + 2'd1;
      end
      if (done_event && active != 2'd0) begin
        active = active - 2'd1;
      end
      if (lost_event && active != 2'd0) begin
        active = active - 2'd1;
      end
      occasions_active_q <= active;
      occasion_running <= active != 2'd0;

      if (start_event) begin
        refs_in_use_q <= 1'b1;
      end else if (refs_free_event || lost_event) begin
        refs_in_use_q <= 1'b0;
      end

      if (done_event) begin
        completed_count_q <= completed_count_q + 16'd1;
      end
      lost_count_q <= lost_count_q + {7'd0, lost_push_count_q};
    end
  end

  // Losses reach the count and the queue one cycle after their event, which
  // keeps the arm counts out of the queue's timing path
  always_ff @(posedge config_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lost_push_count_q <= 9'd0;
      lost_push_reason_q <= LOST_TIMEOUT;
    end else begin
      lost_push_count_q <= lost_push_count;
      lost_push_reason_q <= lost_push_reason;
    end
  end

  // LOST queue update
  logic [1:0] lost_tail;
  logic       lost_merge;
  logic       lost_append;
  logic       lost_head_done;
  logic [1:0] lost_head_next;
  logic [2:0] lost_runs_next;
  logic [1:0] lost_run_reason_next [4];
  logic [8:0] lost_run_count_next [4];

  assign lost_tail = lost_head_q + lost_runs_q[1:0] - 2'd1;
  assign lost_merge = (lost_push_count_q != 9'd0) && lost_valid &&
                      (lost_run_reason_q[lost_tail] == lost_push_reason_q);
  assign lost_append = (lost_push_count_q != 9'd0) && !lost_merge;
  assign lost_head_done = lost_pop && (lost_run_count_q[lost_head_q] == 9'd1) &&
                          !(lost_merge && lost_runs_q == 3'd1);
  assign lost_head_next = lost_head_q + {1'b0, lost_head_done};
  assign lost_runs_next = lost_runs_q + {2'b00, lost_append} - {2'b00, lost_head_done};

  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      lost_run_reason_next[entry] = lost_run_reason_q[entry];
      lost_run_count_next[entry] = lost_run_count_q[entry];
      if (lost_merge && 2'(entry) == lost_tail) begin
        lost_run_count_next[entry] = lost_run_count_next[entry] + lost_push_count_q;
      end
      if (lost_pop && 2'(entry) == lost_head_q) begin
        lost_run_count_next[entry] = lost_run_count_next[entry] - 9'd1;
      end
      if (lost_append && 2'(entry) == lost_tail + 2'd1) begin
        lost_run_reason_next[entry] = lost_push_reason_q;
        lost_run_count_next[entry] = lost_push_count_q;
      end
    end
  end

  always_ff @(posedge config_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lost_runs_q <= 3'd0;
      lost_head_q <= 2'd0;
      lost_pending_q <= 10'd0;
      for (int entry = 0; entry < 4; entry++) begin
        lost_run_reason_q[entry] <= 2'd0;
        lost_run_count_q[entry] <= 9'd0;
      end
    end else begin
      lost_runs_q <= lost_runs_next;
      lost_head_q <= lost_head_next;
      lost_pending_q <= lost_pending_q + {1'b0, lost_push_count_q} - {9'd0, lost_pop};
      for (int entry = 0; entry < 4; entry++) begin
        lost_run_reason_q[entry] <= lost_run_reason_next[entry];
        lost_run_count_q[entry] <= lost_run_count_next[entry];
      end
    end
  end

  // Clock enable
  logic wake;

  assign wake = host_hold || smp_hold || in_valid || (rx_state_q != RX_HEADER) || ref_wr_valid ||
                peer_wr_valid || reg_rd_valid || lost_valid || update_in_flight || resend_q ||
                timeout_expired_q || (cancel_state_q != CANCEL_IDLE) || (lost_push_count_q != 9'd0) ||
                ((arms_pending_q != 8'd0) && (timeout_q != 16'd0)) || (occasion_event != 5'b00000);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clk_en_q <= 1'b0;
    end else begin
      clk_en_q <= wake;
    end
  end

  assign config_clk_en = clk_en_q;

endmodule
