// First-path detector over the four partitions' delay profiles
//
// Each peer slot is read twice from all four partitions. The first sweep sums
// the combined profile into the noise and threshold, and the second finds the
// first bin above the threshold and keeps the bin before it. Requests go to
// all four partitions at once, at most four lags ahead of the combiner, and
// the beats wait in a four-entry queue per partition, so the partitions may
// answer at different times. A serial divider then interpolates the crossing
// to 1/64 sample.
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

  localparam int CREDITS = 8;

  // Four lags in flight cover about half the readout round trip. Eight would
  // make the sweeps nearly twice as fast for twice the queue area.
  localparam int QUEUE_DEPTH = 4;
  localparam int INDEX_BITS = $clog2(QUEUE_DEPTH);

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
  logic [INDEX_BITS:0] outstanding_q;
  logic          credit_in_hand;
  logic          reads_back;
  logic          issue;
  logic          issue_last;
  logic          request_valid_q;
  logic [10:0]   request_addr_q;

  logic [31:0]   beat_data_q [PARTITIONS];
  logic [PARTITIONS-1:0] beat_valid_q;
  logic [PARTITIONS-1:0] credit_q;

  logic [31:0]   queue_q [PARTITIONS][QUEUE_DEPTH];
  logic [INDEX_BITS:0] queue_write_q [PARTITIONS];
  logic [INDEX_BITS:0] queue_read_q [PARTITIONS];
  logic [31:0]   head [PARTITIONS];
  logic          queues_ready;
  logic          search_wait;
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

  logic [1:0]    product_stage_q;
  logic [35:0]   partial_q [2];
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
  logic [31:0]   result_noise_q;
  logic [31:0]   lower_q;
  logic [31:0]   divisor_q;
  logic [2:0]    divide_count_q;
  logic [32:0]   shifted_remainder;
  logic [32:0]   trial;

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

  // Lags are counted from issue to pop as well as by credit, so that no queue
  // overflows when one partition answers ahead of the others or the search
  // waits for its threshold.
  assign issue = issue_active_q & credit_in_hand & (outstanding_q != (INDEX_BITS+1)'(QUEUE_DEPTH));
  assign issue_last = issue_search_q & (issue_lag_q == 6'd63) & (issue_peer_q == last_peer_q);

  always_ff @(posedge first_path_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      running_q <= 1'b0;
      reading_q <= 1'b0;
      last_peer_q <= 3'd0;
      bank_q <= 2'd0;
      factor_q <= 8'd0;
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
        factor_q <= threshold_factor;
        issue_active_q <= 1'b1;
        issue_peer_q <= 3'd0;
        issue_search_q <= 1'b0;
        issue_lag_q <= 6'd0;
      end else begin
        if (result_taken && result_last_q) begin
          running_q <= 1'b0;
        end
        if (!issue_active_q && reads_back) begin
          reading_q <= 1'b0;
        end
        if (issue) begin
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

  // Credits and queue space
  always_ff @(posedge first_path_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        credits_q[p] <= 4'(CREDITS);
      end
      outstanding_q <= '0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        credits_q[p] <= credits_q[p] + {3'd0, credit_q[p]} - {3'd0, issue};
      end
      outstanding_q <= outstanding_q + (INDEX_BITS+1)'(issue) - (INDEX_BITS+1)'(pop);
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

  always_ff @(posedge first_path_gclk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      beat_data_q[p] <= prof_rd_data[p*32 +: 32];
    end
  end

  // Beat queues, one per partition
  always_ff @(posedge first_path_gclk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (beat_valid_q[p]) begin
        queue_q[p][queue_write_q[p][INDEX_BITS-1:0]] <= beat_data_q[p];
      end
    end
  end

  always_comb begin
    queues_ready = 1'b1;
    for (int p = 0; p < PARTITIONS; p++) begin
      head[p] = queue_q[p][queue_read_q[p][INDEX_BITS-1:0]];
      if (queue_write_q[p] == queue_read_q[p]) begin
        queues_ready = 1'b0;
      end
    end
  end

  // The first search beat of a peer may leave one cycle before its threshold
  // is written, because it reaches the comparison two cycles after the pop.
  assign pop_first_search = pop_search_q & (pop_lag_q == 6'd0);
  assign search_wait = pop_first_search & ~(threshold_armed_q & (result_state_q == RESULT_FREE));
  assign pop = queues_ready & ~search_wait;

  always_ff @(posedge first_path_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        queue_write_q[p] <= '0;
        queue_read_q[p] <= '0;
      end
      pop_peer_q <= 3'd0;
      pop_search_q <= 1'b0;
      pop_lag_q <= 6'd0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        if (beat_valid_q[p]) begin
          queue_write_q[p] <= queue_write_q[p] + 1'b1;
        end
        if (pop) begin
          queue_read_q[p] <= queue_read_q[p] + 1'b1;
        end
      end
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

  assign upper_first_pair = head[1] > head[0];
  assign upper_second_pair = head[3] > head[2];
  assign upper_pair = pair_q[1] > pair_q[0];

  always_ff @(posedge first_path_gclk) begin
    if (pop) begin
      pair_q[0] <= upper_first_pair ? head[1] : head[0];
      pair_q[1] <= upper_second_pair ? head[3] : head[2];
      pair_upper_q <= {upper_second_pair, upper_first_pair};
      pair_search_q <= pop_search_q;
      pair_lag_q <= pop_lag_q;
    end
    if (pair_valid_q) begin
      power_q <= upper_pair ? pair_q[1] : pair_q[0];
      power_hyp_q <= upper_pair ? {1'b1, pair_upper_q[1]} : {1'b0, pair_upper_q[0]};
      power_search_q <= pair_search_q;
      power_lag_q <= pair_lag_q;
    end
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

  always_ff @(posedge first_path_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sum_finish_q <= 1'b0;
      product_stage_q <= 2'd0;
      threshold_armed_q <= 1'b0;
    end else begin
      sum_finish_q <= sum_beat & last_beat;
      product_stage_q <= {product_stage_q[0], sum_finish_q};
      if (sum_finish_q) begin
        threshold_armed_q <= 1'b1;
      end else if (pop && pop_first_search) begin
        threshold_armed_q <= 1'b0;
      end
    end
  end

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

  // Threshold, 32 by 8 bits in two stages
  always_ff @(posedge first_path_gclk) begin
    if (product_stage_q[0]) begin
      for (int k = 0; k < 2; k++) begin
        partial_q[k] <= ({36{factor_q[4*k]}} & {4'd0, noise})
                      + ({36{factor_q[4*k+1]}} & {3'd0, noise, 1'd0})
                      + ({36{factor_q[4*k+2]}} & {2'd0, noise, 2'd0})
                      + ({36{factor_q[4*k+3]}} & {1'd0, noise, 3'd0});
      end
    end
    if (product_stage_q[1]) begin
      threshold_q <= {4'd0, partial_q[0][35:4]} + partial_q[1];
    end
  end

  // First bin search
  assign above = (threshold_q[35:32] == 4'd0) & (power_q > threshold_q[31:0]);
  assign hit = search_beat & above & ~result_found_q;

  // Result, divider and hand-over
  assign result_taken = (result_state_q == RESULT_DONE) & fp_ready;
  assign shifted_remainder = {lower_q, 1'b0};
  assign trial = shifted_remainder - {1'b0, divisor_q};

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
      result_noise_q <= 32'd0;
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
            result_noise_q <= noise;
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
          if (!result_found_q) begin
            result_noise_q <= 32'd0;
            result_state_q <= RESULT_DONE;
          end else if (result_zero_bin_q) begin
            result_state_q <= RESULT_DONE;
          end else begin
            result_state_q <= RESULT_DIVIDE;
          end
        end
        RESULT_DIVIDE: begin
          result_value_q[5:0] <= {result_value_q[4:0], ~trial[32]};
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

  // One register holds the power of the bin before the current one until the
  // crossing, then the division remainder. Since p(F - 1) <= T < p(F), the
  // threshold fits 32 bits here and the remainder stays below the divisor, so
  // bit 32 of the trial difference is its borrow.
  always_ff @(posedge first_path_gclk) begin
    if (hit) begin
      lower_q <= threshold_q[31:0] - lower_q;
      divisor_q <= power_q - lower_q;
    end else if (search_beat && !result_found_q) begin
      lower_q <= power_q;
    end else if (result_state_q == RESULT_DIVIDE) begin
      lower_q <= trial[32] ? shifted_remainder[31:0] : trial[31:0];
    end
  end

  assign fp_valid = result_state_q == RESULT_DONE;
  assign fp_slot = result_slot_q;
  assign fp_detected = result_found_q;
  assign fp_value = result_value_q;
  assign fp_hyp = result_hyp_q;
  assign fp_peak = result_peak_q;
  assign fp_noise = result_noise_q;

endmodule
