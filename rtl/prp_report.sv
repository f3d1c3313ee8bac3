// Report packets into the outbound host FIFO
//
// Three sources (LOST, RANGE and REGISTER) hold their report until we take
// it, and we write one whole packet at a time in the order in which the
// sources raised their requests. LOST holds a queue of losses, and each
// RANGE or REGISTER report waits for the LOST reports of the losses that came
// before it. A RESET report goes first after a core reset. Host hold drops the
// packet being written and releases its source.
module prp_report (
  input  logic        core_clk,
  input  logic        report_gclk,
  input  logic        core_rst_n,
  output logic        report_clk_en,

  input  logic        rng_valid,
  output logic        rng_ready,
  input  logic [4:0]  rng_slot,
  input  logic [3:0]  rng_status,
  input  logic [31:0] rng_range,
  input  logic [11:0] rng_first_path,
  input  logic [1:0]  rng_hyp,
  input  logic [31:0] rng_peak,
  input  logic [31:0] rng_noise,
  input  logic [7:0]  rng_epoch,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        rng_last,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        reg_rd_valid,
  output logic        reg_rd_ready,
  input  logic [7:0]  reg_rd_addr,
  input  logic [31:0] reg_rd_data,
  input  logic        reg_rd_after_lost,

  input  logic        lost_valid,
  output logic        lost_ready,
  input  logic [1:0]  lost_reason,
  input  logic [9:0]  lost_pending,

  input  logic        host_hold,
  output logic [31:0] out_word,
  output logic        out_valid,
  input  logic        out_ready
);

  // Sources, LOST first for requests raised in the same cycle
  localparam int LOST = 0;
  localparam int RANGE = 1;
  localparam int REGISTER = 2;
  localparam int SOURCES = 3;

  localparam logic [7:0] OPCODE_RANGE = 8'h81;
  localparam logic [7:0] OPCODE_LOST = 8'h82;
  localparam logic [7:0] OPCODE_RESET = 8'h83;
  localparam logic [7:0] OPCODE_REGISTER = 8'h84;

  typedef enum logic [1:0] {
    PACKET_LOST,
    PACKET_RANGE,
    PACKET_REGISTER,
    PACKET_RESET
  } packet_t;

  logic               clock_enable_q;
  logic               active;

  logic [SOURCES-1:0] source_valid;
  logic [SOURCES-1:0] arrival;
  logic [SOURCES-1:0] queued_q;
  logic [SOURCES-1:0] release_q;
  logic [9:0]         range_lost_ahead_q;
  logic               range_ahead_register_q;
  logic [SOURCES-1:0] oldest;

  logic               reset_pending_q;
  logic               packet_active_q;
  packet_t            packet_q;
  logic [2:0]         word_index_q;
  logic [2:0]         last_index;
  logic               start;
  logic               load;
  logic               last_word;
  logic [31:0]        word;
  logic [31:0]        range_status;

  logic               out_valid_q;
  logic [31:0]        out_word_q;

  // Wake-up on the ungated clock
  assign source_valid[LOST] = lost_valid;
  assign source_valid[RANGE] = rng_valid;
  assign source_valid[REGISTER] = reg_rd_valid;
  assign active = reset_pending_q | packet_active_q | out_valid_q | (|queued_q) | (|release_q);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clock_enable_q <= 1'b1;
    end else begin
      clock_enable_q <= (|source_valid) | host_hold | active;
    end
  end

  assign report_clk_en = clock_enable_q;

  // Request order. A request is queued in the cycle after it is first seen.
  // A RANGE request counts the losses queued when it arrives, and config does
  // the same for a REGISTER report at its READ. RANGE and REGISTER keep one bit
  // saying which came first, with REGISTER first in a tie so that the three
  // orders never disagree.
  assign arrival = source_valid & ~queued_q & ~release_q;

  always_ff @(posedge report_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      range_lost_ahead_q <= 10'd0;
      range_ahead_register_q <= 1'b0;
    end else begin
      if (arrival[RANGE]) begin
        range_lost_ahead_q <= lost_pending - {9'd0, release_q[LOST]};
      end else if (release_q[LOST] && range_lost_ahead_q != 10'd0) begin
        range_lost_ahead_q <= range_lost_ahead_q - 10'd1;
      end
      if (arrival[REGISTER]) begin
        range_ahead_register_q <= queued_q[RANGE];
      end else if (arrival[RANGE]) begin
        range_ahead_register_q <= ~queued_q[REGISTER];
      end
    end
  end

  assign oldest[LOST] = queued_q[LOST]
                      & (~queued_q[RANGE] | (range_lost_ahead_q != 10'd0))
                      & (~queued_q[REGISTER] | reg_rd_after_lost);
  assign oldest[RANGE] = queued_q[RANGE]
                       & (range_lost_ahead_q == 10'd0)
                       & (~queued_q[REGISTER] | range_ahead_register_q);
  assign oldest[REGISTER] = queued_q[REGISTER]
                          & ~reg_rd_after_lost
                          & (~queued_q[RANGE] | ~range_ahead_register_q);

  // Packet words
  assign range_status = {rng_status, rng_hyp, 2'd0, rng_epoch, 4'd0, rng_first_path};

  always_comb begin
    word = 32'd0;
    last_index = 3'd0;
    case (packet_q)
      PACKET_LOST: begin
        word = {OPCODE_LOST, 6'd0, lost_reason, 16'd0};
      end
      PACKET_RESET: begin
        word = {OPCODE_RESET, 24'd0};
      end
      PACKET_REGISTER: begin
        last_index = 3'd1;
        word = (word_index_q == 3'd0) ? {OPCODE_REGISTER, reg_rd_addr, 16'd1} : reg_rd_data;
      end
      PACKET_RANGE: begin
        last_index = 3'd4;
        case (word_index_q)
          3'd0: word = {OPCODE_RANGE, 3'd0, rng_slot, 16'd4};
          3'd1: word = range_status;
          3'd2: word = rng_range;
          3'd3: word = rng_peak;
          default: word = rng_noise;
        endcase
      end
      default: begin
        word = 32'd0;
      end
    endcase
  end

  // Packet writer
  assign start = ~host_hold & ~packet_active_q & ~(|release_q) & (reset_pending_q | (|oldest));
  assign load = ~host_hold & packet_active_q & (~out_valid_q | out_ready);
  assign last_word = word_index_q == last_index;

  always_ff @(posedge report_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reset_pending_q <= 1'b1;
      packet_active_q <= 1'b0;
      packet_q <= PACKET_RESET;
      word_index_q <= 3'd0;
      queued_q <= '0;
      release_q <= '0;
      out_valid_q <= 1'b0;
      out_word_q <= 32'd0;
    end else begin
      release_q <= '0;
      queued_q <= queued_q | arrival;

      if (host_hold) begin
        // The host link empties its FIFO on hold, so the packet is dropped
        // and its source is released rather than sent again.
        packet_active_q <= 1'b0;
        out_valid_q <= 1'b0;
        if (packet_active_q && packet_q != PACKET_RESET) begin
          release_q[packet_q] <= 1'b1;
          queued_q[packet_q] <= 1'b0;
        end
      end else if (start) begin
        packet_active_q <= 1'b1;
        word_index_q <= 3'd0;
        if (reset_pending_q) begin
          packet_q <= PACKET_RESET;
        end else if (oldest[LOST]) begin
          packet_q <= PACKET_LOST;
        end else if (oldest[RANGE]) begin
          packet_q <= PACKET_RANGE;
        end else begin
          packet_q <= PACKET_REGISTER;
        end
      end else if (load) begin
        out_valid_q <= 1'b1;
        out_word_q <= word;
        word_index_q <= word_index_q + 3'd1;
        if (last_word) begin
          packet_active_q <= 1'b0;
          if (packet_q == PACKET_RESET) begin
            reset_pending_q <= 1'b0;
          end else begin
            release_q[packet_q] <= 1'b1;
            queued_q[packet_q] <= 1'b0;
          end
        end
      end

      if (!host_hold && !load && out_valid_q && out_ready) begin
        out_valid_q <= 1'b0;
      end
    end
  end

  // A release is a one-cycle ready, given after the source's last word has
  // been copied, while the source still holds the same report.
  assign lost_ready = release_q[LOST] & clock_enable_q;
  assign rng_ready = release_q[RANGE] & clock_enable_q;
  assign reg_rd_ready = release_q[REGISTER] & clock_enable_q;

  assign out_valid = out_valid_q & ~host_hold;
  assign out_word = out_word_q;

endmodule
