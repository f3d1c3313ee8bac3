// First-path detector over the four partitions' delay profiles
//
// Each peer slot is read twice from all four partitions, once to sum the
// combined profile into the noise and threshold and once to find the first
// bin above the threshold. Up to eight lags are requested ahead, and each beat
// waits in its port register until all four partitions have answered, so a
// partition that runs ahead makes the reads repeat one lag at a time. Shift-add
// and shift-subtract loops form the threshold and interpolate the crossing to
// 1/64 sample.
module prp_first_path
  import prp_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     first_path_gclk,
  input  logic                     core_rst_n,
  output logic                     first_path_clk_en,

  input  logic                     fp_start,
  input  logic [3:0]               fp_peers,
  input  logic [1:0]               fp_slot_bank,
  input  logic [7:0]               threshold_factor,

  output logic [PARTITIONS-1:0]    prof_rd_valid,
  output logic [10:0]              prof_rd_addr,
  input  logic [PARTITIONS*32-1:0] prof_rd_data,
  input  logic [PARTITIONS-1:0]    prof_rd_data_valid,
  input  logic [PARTITIONS-1:0]    prof_rd_credit,

  output logic                     fp_valid,
  input  logic                     fp_ready,
  output logic [4:0]               fp_slot,
  output logic                     fp_detected,
  output logic [11:0]              fp_value,
  output logic [1:0]               fp_hyp,
  output logic [31:0]              fp_peak,
  output logic [31:0]              fp_noise,
  output logic                     fp_busy
);

  // Credits per partition, also the lags in flight
  localparam int CREDITS = 8;

  typedef enum logic [2:0] {
    RESULT_FREE,
    RESULT_SEARCH,
    RESULT_FINISH,
    RESULT_DIVIDE,
    RESULT_DONE
  } result_state_t;

  logic          clock_enable_q;
  logic          start_pending_q;
  logic          running_q;
  logic          reading_q;
  logic          take_start;
  logic [2:0]    start_last_peer;

  logic [2:0]    last_peer_q;
  logic [1:0]    bank_q;
  logic [7:0]    factor_q;

  logic          issue_active_q;
  logic [2:0]    issue_peer_q;
  logic          issue_search_q;
  logic [5:0]    issue_lag_q;
  logic [3:0]    credits_q [PARTITIONS];
  logic [3:0]    outstanding_q;
  logic          credit_in_hand;
  logic          reads_back;
  logic          window_full;
  logic          sweep_ready;
  logic          issue;
  logic          issue_last;
  logic          request_valid_q;
  logic [10:0]   request_addr_q;

  logic          replay_q;
  logic          single_lag_q;
  logic          overrun;
  logic          rewind;

  logic [31:0]   beat_data_q [PARTITIONS];
  logic [PARTITIONS-1:0] beat_valid_q;
  logic [PARTITIONS-1:0] credit_q;

  logic [PARTITIONS-1:0] held_q;
  logic [PARTITIONS-1:0] beat_ready;
  logic          pop;

  logic [2:0]    pop_peer_q;
  logic          pop_search_q;
  logic [5:0]    pop_lag_q;
  logic          pop_first_search;

  logic          upper_first_pair;
  logic          upper_second_pair;

  logic [31:0]   pair_q [2];
  logic [1:0]    pair_upper_q;
  logic          pair_valid_q;
  logic          pair_search_q;
  logic [5:0]    pair_lag_q;
  logic          upper_pair;

  logic [31:0]   power_q;
  logic [1:0]    power_hyp_q;
  logic          power_valid_q;
  logic          power_search_q;
  logic [5:0]    power_lag_q;

  logic          sum_beat;
  logic          search_beat;
  logic          first_beat;
  logic          last_beat;
  logic [20:0]   low_sum;
  logic [17:0]   high_sum;
  logic [19:0]   sum_low_q;
  logic [17:0]   sum_high_q;
  logic          sum_carry_q;
  logic          sum_finish_q;
  logic [31:0]   noise;

  logic          multiply_q;
  logic [2:0]    multiply_count_q;
  logic [32:0]   product_sum;
  logic [35:0]   threshold_q;
  logic          threshold_armed_q;

  logic          above;
  logic          hit;

  result_state_t result_state_q;
  logic          result_taken;
  logic          result_last_q;
  logic [4:0]    result_slot_q;
  logic          result_found_q;
  logic          result_zero_bin_q;
  logic [1:0]    result_hyp_q;
  logic [11:0]   result_value_q;
  logic [31:0]   result_peak_q;
  logic [31:0]   lower_q;
  logic [2:0]    divide_count_q;
  logic [32:0]   minuend;
  logic [32:0]   difference;

  // Wake-up on the ungated clock
  assign take_start = start_pending_q & ~running_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clock_enable_q <= 1'b1;
      start_pending_q <= 1'b0;
    end else begin
      clock_enable_q <= fp_start | start_pending_q | running_q;
      if (fp_start) begin
        start_pending_q <= 1'b1;
      end else if (take_start && clock_enable_q) begin
        start_pending_q <= 1'b0;
      end
    end
  end

  assign first_path_clk_en = clock_enable_q;
  assign fp_busy = start_pending_q | reading_q;

  // Occasion settings
  always_comb begin
    if (fp_peers == 4'd0) begin
      start_last_peer = 3'd0;
    end else if (fp_peers > 4'd8) begin
      start_last_peer = 3'd7;
    end else begin
      start_last_peer = 3'(fp_peers - 4'd1);
    end
  end

  // Request issue
  always_comb begin
    credit_in_hand = 1'b1;
    reads_back = 1'b1;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (credits_q[p] == 4'd0) begin
        credit_in_hand = 1'b0;
      end
      if (credits_q[p] != 4'(CREDITS)) begin
        reads_back = 1'b0;
      end
    end
  end

  // Nothing stalls once a beat is combined, so a sweep's first lag waits
  // instead. The noise sum waits until the previous result has been taken,
  // because fp_noise reads the sum registers, and the search waits for its
  // threshold. With at most eight lags in flight the previous search has
  // begun by then, so RESULT_FREE means taken.
  assign sweep_ready = (issue_lag_q != 6'd0)
                     | ((result_state_q == RESULT_FREE) & (threshold_armed_q | ~issue_search_q));
  assign window_full = single_lag_q ? (outstanding_q != 4'd0) : (outstanding_q == 4'(CREDITS));
  assign issue = issue_active_q & ~replay_q & credit_in_hand & sweep_ready & ~window_full;
  assign issue_last = issue_search_q & (issue_lag_q == 6'd63) & (issue_peer_q == last_peer_q);

  always_ff @(posedge first_path_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      running_q <= 1'b0;
      reading_q <= 1'b0;
      last_peer_q <= 3'd0;
      bank_q <= 2'd0;
      issue_active_q <= 1'b0;
      issue_peer_q <= 3'd0;
      issue_search_q <= 1'b0;
      issue_lag_q <= 6'd0;
      request_valid_q <= 1'b0;
      request_addr_q <= 11'd0;
    end else begin
      request_valid_q <= issue;
      if (take_start) begin
        running_q <= 1'b1;
        reading_q <= 1'b1;
        last_peer_q <= start_last_peer;
        bank_q <= fp_slot_bank;
        issue_active_q <= 1'b1;
        issue_peer_q <= 3'd0;
        issue_search_q <= 1'b0;
        issue_lag_q <= 6'd0;
      end else begin
        if (result_taken && result_last_q) begin
          running_q <= 1'b0;
        end
        if (!issue_active_q && reads_back && !replay_q) begin
          reading_q <= 1'b0;
        end
        if (rewind) begin
          issue_active_q <= 1'b1;
          issue_peer_q <= pop_peer_q;
          issue_search_q <= pop_search_q;
          issue_lag_q <= pop_lag_q;
        end else if (issue) begin
          request_addr_q <= {bank_q, issue_peer_q, issue_lag_q};
          issue_lag_q <= issue_lag_q + 6'd1;
          if (issue_lag_q == 6'd63) begin
            issue_search_q <= ~issue_search_q;
            if (issue_search_q) begin
              issue_peer_q <= issue_peer_q + 3'd1;
            end
          end
          if (issue_last) begin
            issue_active_q <= 1'b0;
          end
        end
      end
    end
  end

  assign prof_rd_valid = {PARTITIONS{request_valid_q}};
  assign prof_rd_addr = request_addr_q;

  // Credits and lags in flight
  always_ff @(posedge first_path_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        credits_q[p] <= 4'(CREDITS);
      end
      outstanding_q <= 4'd0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        credits_q[p] <= credits_q[p] + {3'd0, credit_q[p]} - {3'd0, issue};
      end
      if (rewind) begin
        outstanding_q <= 4'd0;
      end else begin
        outstanding_q <= outstanding_q + {3'd0, issue} - {3'd0, pop};
      end
    end
  end

  // Readout port registers
  always_ff @(posedge first_path_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      beat_valid_q <= '0;
      credit_q <= '0;
    end else begin
      beat_valid_q <= prof_rd_data_valid;
      credit_q <= prof_rd_credit;
    end
  end

  // Data registers, loaded with each beat
  always_ff @(posedge first_path_gclk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (prof_rd_data_valid[p]) begin
        beat_data_q[p] <= prof_rd_data[p*32 +: 32];
      end
    end
  end

  // The partitions answer together, but the protocol lets one run ahead, and
  // its next beat then overwrites one not yet combined. Nothing more is
  // combined until every read is back, and the reads resume from the pop
  // position one lag at a time for the rest of the occasion, which cannot
  // overrun.
  assign beat_ready = beat_valid_q | held_q;
  assign overrun = (|(beat_valid_q & held_q)) & ~replay_q;
  assign pop = (&beat_ready) & ~overrun & ~replay_q;
  assign rewind = replay_q & reads_back;

  always_ff @(posedge first_path_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      held_q <= '0;
      replay_q <= 1'b0;
      single_lag_q <= 1'b0;
    end else begin
      held_q <= beat_ready & ~{PARTITIONS{pop | overrun | replay_q}};
      if (overrun) begin
        replay_q <= 1'b1;
      end else if (rewind) begin
        replay_q <= 1'b0;
      end
      if (take_start) begin
        single_lag_q <= 1'b0;
      end else if (rewind) begin
        single_lag_q <= 1'b1;
      end
    end
  end

  // Pop position
  assign pop_first_search = pop_search_q & (pop_lag_q == 6'd0);

  always_ff @(posedge first_path_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pop_peer_q <= 3'd0;
      pop_search_q <= 1'b0;
      pop_lag_q <= 6'd0;
    end else begin
      if (take_start) begin
        pop_peer_q <= 3'd0;
        pop_search_q <= 1'b0;
        pop_lag_q <= 6'd0;
      end else if (pop) begin
        pop_lag_q <= pop_lag_q + 6'd1;
        if (pop_lag_q == 6'd63) begin
          pop_search_q <= ~pop_search_q;
          if (pop_search_q) begin
            pop_peer_q <= pop_peer_q + 3'd1;
          end
        end
      end
    end
  end

  // Combined profile: largest of four, lowest partition on a tie
  always_ff @(posedge first_path_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pair_valid_q <= 1'b0;
      power_valid_q <= 1'b0;
    end else begin
      pair_valid_q <= pop;
      power_valid_q <= pair_valid_q;
    end
  end

  assign upper_first_pair = beat_data_q[1] > beat_data_q[0];
  assign upper_second_pair = beat_data_q[3] > beat_data_q[2];
  assign upper_pair = pair_q[1] > pair_q[0];

  always_ff @(posedge first_path_gclk) begin
    pair_q[0] <= upper_first_pair ? beat_data_q[1] : beat_data_q[0];
    pair_q[1] <= upper_second_pair ? beat_data_q[3] : beat_data_q[2];
    pair_upper_q <= {upper_second_pair, upper_first_pair};
    pair_search_q <= pop_search_q;
    pair_lag_q <= pop_lag_q;
    power_q <= upper_pair ? pair_q[1] : pair_q[0];
    power_hyp_q <= upper_pair ? {1'b1, pair_upper_q[1]} : {1'b0, pair_upper_q[0]};
    power_search_q <= pair_search_q;
    power_lag_q <= pair_lag_q;
  end

  // Noise sum
  assign sum_beat = power_valid_q & ~power_search_q;
  assign search_beat = power_valid_q & power_search_q;
  assign first_beat = power_lag_q == 6'd0;
  assign last_beat = power_lag_q == 6'd63;

  // The 38-bit sum is kept as two halves, and the low half's carry enters
  // the high half one beat later. One more cycle after the last beat takes
  // in the final carry.
  assign low_sum = (first_beat ? 21'd0 : {1'b0, sum_low_q}) + {1'b0, power_q[19:0]};
  assign high_sum = (first_beat ? 18'd0 : sum_high_q + {17'd0, sum_carry_q}) + {6'd0, power_q[31:20]};
  assign noise = {sum_high_q, sum_low_q[19:6]};

  always_ff @(posedge first_path_gclk) begin
    if (sum_beat) begin
      sum_low_q <= low_sum[19:0];
      sum_carry_q <= low_sum[20];
      sum_high_q <= high_sum;
    end else if (sum_finish_q) begin
      sum_carry_q <= 1'b0;
      sum_high_q <= sum_high_q + {17'd0, sum_carry_q};
    end
  end

  // Threshold, one factor bit a cycle from the least significant. The
  // factor register turns once around, so it is whole again for the next peer.
  assign product_sum = {1'b0, threshold_q[35:4]} + {1'b0, factor_q[0] ? noise : 32'd0};

  always_ff @(posedge first_path_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      factor_q <= 8'd0;
      sum_finish_q <= 1'b0;
      multiply_q <= 1'b0;
      multiply_count_q <= 3'd0;
      threshold_armed_q <= 1'b0;
    end else begin
      sum_finish_q <= sum_beat & last_beat;
      if (take_start) begin
        factor_q <= threshold_factor;
      end else if (multiply_q) begin
        factor_q <= {factor_q[0], factor_q[7:1]};
      end
      if (sum_finish_q) begin
        multiply_q <= 1'b1;
        multiply_count_q <= 3'd0;
      end else if (multiply_q) begin
        multiply_count_q <= multiply_count_q + 3'd1;
        if (multiply_count_q == 3'd7) begin
          multiply_q <= 1'b0;
        end
      end
      if (multiply_q && multiply_count_q == 3'd7) begin
        threshold_armed_q <= 1'b1;
      end else if (pop && pop_first_search) begin
        threshold_armed_q <= 1'b0;
      end
    end
  end

  // First bin search
  assign above = (threshold_q[35:32] == 4'd0) & (power_q > threshold_q[31:0]);
  assign hit = search_beat & above & ~result_found_q;

  // One subtractor takes lower_q from the threshold at the crossing, from
  // the peak at the finish and from the shifted remainder while dividing.
  // The threshold is not needed after the crossing, so its register then
  // holds T - p(F - 1) and the remainder, and lower_q holds the divisor
  // p(F) - p(F - 1). Since p(F - 1) <= T < p(F), the remainder stays below
  // the divisor and bit 32 of the difference is its borrow.
  always_comb begin
    case (result_state_q)
      RESULT_FINISH: minuend = {1'b0, result_peak_q};
      RESULT_DIVIDE: minuend = {threshold_q[31:0], 1'b0};
      default: minuend = {1'b0, threshold_q[31:0]};
    endcase
  end

  assign difference = minuend - {1'b0, lower_q};

  always_ff @(posedge first_path_gclk) begin
    if (sum_finish_q) begin
      threshold_q <= 36'd0;
    end else if (multiply_q) begin
      threshold_q <= {product_sum, threshold_q[3:1]};
    end else if (hit) begin
      threshold_q[31:0] <= difference[31:0];
    end else if (result_state_q == RESULT_DIVIDE) begin
      threshold_q[31:0] <= difference[32] ? minuend[31:0] : difference[31:0];
    end
  end

  always_ff @(posedge first_path_gclk) begin
    if (search_beat && !result_found_q && !above) begin
      lower_q <= power_q;
    end else if (result_state_q == RESULT_FINISH) begin
      lower_q <= difference[31:0];
    end
  end

  // Result and hand-over
  assign result_taken = (result_state_q == RESULT_DONE) & fp_ready;

  always_ff @(posedge first_path_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      result_state_q <= RESULT_FREE;
      result_last_q <= 1'b0;
      result_slot_q <= 5'd0;
      result_found_q <= 1'b0;
      result_zero_bin_q <= 1'b0;
      result_hyp_q <= 2'd0;
      result_value_q <= 12'd0;
      result_peak_q <= 32'd0;
      divide_count_q <= 3'd0;
    end else begin
      case (result_state_q)
        RESULT_FREE: begin
          if (pop && pop_first_search) begin
            result_state_q <= RESULT_SEARCH;
            result_last_q <= pop_peer_q == last_peer_q;
            result_slot_q <= {bank_q, pop_peer_q};
            result_found_q <= 1'b0;
            result_zero_bin_q <= 1'b0;
            result_hyp_q <= 2'd0;
            result_value_q <= 12'd0;
            result_peak_q <= 32'd0;
          end
        end
        RESULT_SEARCH: begin
          if (hit) begin
            result_found_q <= 1'b1;
            result_zero_bin_q <= first_beat;
            result_hyp_q <= power_hyp_q;
            result_peak_q <= power_q;
            result_value_q <= first_beat ? 12'd0 : {power_lag_q - 6'd1, 6'd0};
          end
          if (search_beat && last_beat) begin
            result_state_q <= RESULT_FINISH;
          end
        end
        RESULT_FINISH: begin
          divide_count_q <= 3'd0;
          if (!result_found_q || result_zero_bin_q) begin
            result_state_q <= RESULT_DONE;
          end else begin
            result_state_q <= RESULT_DIVIDE;
          end
        end
        RESULT_DIVIDE: begin
          result_value_q[5:0] <= {result_value_q[4:0], ~difference[32]};
          divide_count_q <= divide_count_q + 3'd1;
          if (divide_count_q == 3'd5) begin
            result_state_q <= RESULT_DONE;
          end
        end
        RESULT_DONE: begin
          if (fp_ready) begin
            result_state_q <= RESULT_FREE;
          end
        end
        default: begin
          result_state_q <= RESULT_FREE;
        end
      endcase
    end
  end

  assign fp_valid = result_state_q == RESULT_DONE;
  assign fp_slot = result_slot_q;
  assign fp_detected = result_found_q;
  assign fp_value = result_value_q;
  assign fp_hyp = result_hyp_q;
  assign fp_peak = result_peak_q;
  assign fp_noise = result_found_q ? noise : 32'd0;

endmodule
