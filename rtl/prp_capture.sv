// Capture of positioning occasions into the two halves of the capture buffer.
// Each armed occasion starts at a symbol start, and its 2,048 valid samples are
// quantized to 4-bit I and Q, packed four to a word and written to the next
// half in turn. A full half is handed to the core by a toggle with its start
// time as held data, and the core hands it back by a toggle of its own.
module prp_capture (
  input  logic        smp_clk,
  input  logic        capture_gclk,
  input  logic        smp_rst_n,
  input  logic        smp_hold,
  output logic        capture_clk_en,

  input  logic [11:0] fe_i,
  input  logic [11:0] fe_q,
  input  logic        fe_valid,
  input  logic        fe_symbol_start,
  input  logic [31:0] time_smp,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] cap_cfg_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        cap_cfg_req_toggle,
  output logic        cap_cfg_ack_toggle,

  output logic [1:0]  cap_wr_enable,
  output logic [8:0]  cap_wr_addr,
  output logic [31:0] cap_wr_data,

  output logic [1:0]  half_full_toggle,
  output logic [31:0] half_start_time0,
  output logic [31:0] half_start_time1,
  input  logic [1:0]  half_release_toggle
);

  localparam logic [3:0] SHIFT_RESET = 4'd4;
  localparam logic [3:0] SHIFT_MAX = 4'd8;

  // Ungated control state, which also sets the clock enable
  logic       update_sync;
  logic       update_sync_q;
  logic       update_seen_q;
  logic       update_taken_q;
  logic [1:0] release_sync;
  logic [1:0] release_sync_q;
  logic [1:0] release_seen_q;
  logic [7:0] arm_count_q;
  logic       capturing_q;
  logic       complete_q;

  // Gated state
  logic [11:0] fe_i_q;
  logic [11:0] fe_q_q;
  logic        fe_valid_q;
  logic        fe_start_q;
  logic [3:0]  update_shift_q;
  logic        update_arm_q;
  logic        update_cancel_q;
  logic [3:0]  shift_setting_q;
  logic [3:0]  shift_q;
  logic        ack_toggle_q;
  logic [10:0] sample_count_q;
  logic [23:0] pack_q;
  logic [1:0]  wr_enable_q;
  logic [8:0]  wr_addr_q;
  logic [31:0] wr_data_q;
  logic [1:0]  half_full_toggle_q;
  logic [1:0]  half_busy_q;
  logic        fill_half_q;
  logic [31:0] half_start_time0_q;
  logic [31:0] half_start_time1_q;

  // Configuration update, held data with a request toggle (01signal.com
  // clock-domain series, part 3 "Clock domain crossing with data", "Option 2:
  // Occasional register update")
  logic update_event;
  logic apply;
  logic arm;
  logic cancel;

  prp_sync u_update_sync (
    .clk      (smp_clk),
    .rst_n    (smp_rst_n),
    .async_in (cap_cfg_req_toggle),
    .sync_out (update_sync)
  );

  // One register past the synchronizer, as for the release toggles below
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      update_sync_q <= 1'b0;
    end else begin
      update_sync_q <= update_sync;
    end
  end

  assign update_event = (update_sync_q != update_seen_q) && !smp_hold;
  assign apply = update_taken_q && !smp_hold;
  assign arm = apply && update_arm_q;
  assign cancel = apply && update_cancel_q;

  // Half release toggles
  logic [1:0] release_event;

  for (genvar half = 0; half < 2; half++) begin : g_release_sync
    prp_sync u_sync (
      .clk      (smp_clk),
      .rst_n    (smp_rst_n),
      .async_in (half_release_toggle[half]),
      .sync_out (release_sync[half])
    );
  end

  // One register past the synchronizer, so that a toggle cleared by a core
  // reset is seen no earlier than the hold that the same reset raises
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      release_sync_q <= '0;
    end else begin
      release_sync_q <= release_sync;
    end
  end

  assign release_event = (release_sync_q ^ release_seen_q) & {2{~smp_hold}};

  // Clock enable
  logic update_pending;
  logic release_pending;

  assign update_pending = update_sync_q != update_seen_q;
  assign release_pending = |(release_sync_q ^ release_seen_q);

  assign capture_clk_en = smp_hold | (arm_count_q != 8'd0) | capturing_q | complete_q |
                          update_taken_q | update_pending | release_pending;

  // Front-end input registers
  always_ff @(posedge capture_gclk) begin
    fe_i_q <= fe_i;
    fe_q_q <= fe_q;
  end

  always_ff @(posedge capture_gclk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      fe_valid_q <= 1'b0;
      fe_start_q <= 1'b0;
    end else begin
      fe_valid_q <= fe_valid;
      fe_start_q <= fe_symbol_start;
    end
  end

  // Quantizer
  logic signed [11:0] shifted_i;
  logic signed [11:0] shifted_q;
  logic               overflow_i;
  logic               overflow_q;
  logic [3:0]         sample_i;
  logic [3:0]         sample_q;
  logic [7:0]         sample_byte;

  assign shifted_i = $signed(fe_i_q) >>> shift_q;
  assign shifted_q = $signed(fe_q_q) >>> shift_q;

  // Saturation to -8 to +7
  assign overflow_i = shifted_i[11:3] != {9{shifted_i[11]}};
  assign overflow_q = shifted_q[11:3] != {9{shifted_q[11]}};
  assign sample_i = overflow_i ? {shifted_i[11], {3{~shifted_i[11]}}} : shifted_i[3:0];
  assign sample_q = overflow_q ? {shifted_q[11], {3{~shifted_q[11]}}} : shifted_q[3:0];

  assign sample_byte = {sample_i, sample_q};

  // Capture start and sample acceptance
  // An arm is pending only after a cycle with the gate open, so the front-end
  // registers never hold a stale sample here.
  logic       start;
  logic       accept;
  logic [1:0] position;
  logic       word_done;
  logic       last_word;

  assign start = (arm_count_q != 8'd0) && !capturing_q && !complete_q &&
                 !half_busy_q[fill_half_q] && fe_valid_q && fe_start_q &&
                 !cancel && !smp_hold;
  assign accept = fe_valid_q && (capturing_q || start) && !cancel && !smp_hold;
  assign position = start ? 2'd0 : sample_count_q[1:0];
  assign word_done = accept && (position == 2'd3);
  assign last_word = word_done && (sample_count_q[10:2] == 9'd511);

  // Ungated control
  logic [7:0] arm_count_next;

  always_comb begin
    arm_count_next = arm_count_q;
    if (complete_q && arm_count_next != 8'd0) begin
      arm_count_next = arm_count_next - 8'd1;
    end
    if (cancel) begin
      arm_count_next = 8'd0;
    end
    if (arm && arm_count_next != 8'hFF) begin
      arm_count_next = arm_count_next + 8'd1;
    end
  end

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      update_seen_q <= 1'b0;
      update_taken_q <= 1'b0;
      release_seen_q <= '0;
      arm_count_q <= '0;
      capturing_q <= 1'b0;
      complete_q <= 1'b0;
    end else if (smp_hold) begin
      update_seen_q <= 1'b0;
      update_taken_q <= 1'b0;
      release_seen_q <= '0;
      arm_count_q <= '0;
      capturing_q <= 1'b0;
      complete_q <= 1'b0;
    end else begin
      update_taken_q <= update_event;
      if (update_event) begin
        update_seen_q <= update_sync_q;
      end
      release_seen_q <= release_seen_q ^ release_event;
      arm_count_q <= arm_count_next;
      complete_q <= last_word;
      if (start) begin
        capturing_q <= 1'b1;
      end else if (cancel || last_word) begin
        capturing_q <= 1'b0;
      end
    end
  end

  // Update data, sampled once its toggle has been synchronized
  always_ff @(posedge capture_gclk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      update_shift_q <= SHIFT_RESET;
      update_arm_q <= 1'b0;
      update_cancel_q <= 1'b0;
    end else if (update_event) begin
      update_shift_q <= cap_cfg_data[3:0];
      update_arm_q <= cap_cfg_data[4];
      update_cancel_q <= cap_cfg_data[5];
    end
  end

  // Applied settings and acknowledge
  // A new shift reaches the quantizer only between captures, so that one
  // occasion is never quantized with two settings.
  always_ff @(posedge capture_gclk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      shift_setting_q <= SHIFT_RESET;
      shift_q <= SHIFT_RESET;
      ack_toggle_q <= 1'b0;
    end else if (smp_hold) begin
      shift_setting_q <= SHIFT_RESET;
      shift_q <= SHIFT_RESET;
      ack_toggle_q <= 1'b0;
    end else begin
      if (apply) begin
        shift_setting_q <= (update_shift_q > SHIFT_MAX) ? SHIFT_MAX : update_shift_q;
        ack_toggle_q <= ~ack_toggle_q;
      end
      if (!capturing_q && !start) begin
        shift_q <= shift_setting_q;
      end
    end
  end

  // Packing
  always_ff @(posedge capture_gclk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      sample_count_q <= '0;
    end else if (smp_hold) begin
      sample_count_q <= '0;
    end else if (start) begin
      sample_count_q <= 11'd1;
    end else if (accept) begin
      sample_count_q <= sample_count_q + 11'd1;
    end
  end

  always_ff @(posedge capture_gclk) begin
    // A case per byte: Yosys drops bytes of a variable part-select here
    if (accept) begin
      case (position)
        2'd0: pack_q[7:0] <= sample_byte;
        2'd1: pack_q[15:8] <= sample_byte;
        2'd2: pack_q[23:16] <= sample_byte;
        default: ;
      endcase
    end
    if (word_done) begin
      wr_data_q <= {sample_byte, pack_q};
    end
  end

  always_ff @(posedge capture_gclk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      wr_enable_q <= '0;
      wr_addr_q <= '0;
    end else begin
      wr_enable_q[0] <= word_done && !fill_half_q;
      wr_enable_q[1] <= word_done && fill_half_q;
      if (word_done) begin
        wr_addr_q <= sample_count_q[10:2];
      end
    end
  end

  // Half ownership and hand-over
  // The full toggle flips at the edge that writes the half's last word.
  always_ff @(posedge capture_gclk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      half_full_toggle_q <= '0;
      half_busy_q <= '0;
      fill_half_q <= 1'b0;
    end else if (smp_hold) begin
      half_full_toggle_q <= '0;
      half_busy_q <= '0;
      fill_half_q <= 1'b0;
    end else begin
      half_busy_q <= half_busy_q & ~release_event;
      if (complete_q) begin
        half_full_toggle_q[fill_half_q] <= ~half_full_toggle_q[fill_half_q];
        half_busy_q[fill_half_q] <= 1'b1;
        fill_half_q <= ~fill_half_q;
      end
    end
  end

  // Start times have no reset, so that a reset never changes one while the
  // core may be sampling it
  always_ff @(posedge capture_gclk) begin
    if (start && !fill_half_q) begin
      half_start_time0_q <= time_smp;
    end
    if (start && fill_half_q) begin
      half_start_time1_q <= time_smp;
    end
  end

  // Outputs
  assign cap_cfg_ack_toggle = ack_toggle_q;
  assign cap_wr_enable = wr_enable_q;
  assign cap_wr_addr = wr_addr_q;
  assign cap_wr_data = wr_data_q;
  assign half_full_toggle = half_full_toggle_q;
  assign half_start_time0 = half_start_time0_q;
  assign half_start_time1 = half_start_time1_q;

endmodule
