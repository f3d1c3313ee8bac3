// One lag of the correlator: I and Q accumulators with their drain step
module corr_lag_cell (
  input  logic              clk,

  input  logic              sample_first,
  input  logic signed [7:0] sample_i,
  input  logic signed [7:0] sample_q,
  input  logic [1:0]        ref_symbol,
  input  logic              ref_valid,

  input  logic              drain_shift,
  input  logic [17:0]       drain_in_i,
  input  logic [17:0]       drain_in_q,
  output logic [17:0]       acc_i,
  output logic [17:0]       acc_q
);

  logic [7:0]  pick_i;
  logic [7:0]  pick_q;
  logic        negate_i;
  logic        negate_q;
  logic [7:0]  term_i;
  logic [7:0]  term_q;
  logic        carry_i;
  logic        carry_q;
  logic [17:0] start_i;
  logic [17:0] start_q;
  logic [18:0] sum_i;
  logic [18:0] sum_q;

  // Quadrant select, times j^-k
  assign pick_i = ref_symbol[0] ? sample_q : sample_i;
  assign pick_q = ref_symbol[0] ? sample_i : sample_q;
  assign negate_i = ref_symbol[1];
  assign negate_q = ref_symbol[1] ^ ref_symbol[0];

  // Inverted term, masked by the reference
  assign term_i = (pick_i ^ {8{negate_i}}) & {8{ref_valid}};
  assign term_q = (pick_q ^ {8{negate_q}}) & {8{ref_valid}};
  assign carry_i = negate_i & ref_valid;
  assign carry_q = negate_q & ref_valid;

  // Drain neighbour, zero or own sum
  assign start_i = drain_shift ? drain_in_i : (sample_first ? 18'd0 : acc_i);
  assign start_q = drain_shift ? drain_in_q : (sample_first ? 18'd0 : acc_q);

  // One adder, the subtract's carry in a spare low bit
  assign sum_i = {start_i, 1'b1} + {{10{term_i[7]}}, term_i, carry_i};
  assign sum_q = {start_q, 1'b1} + {{10{term_q[7]}}, term_q, carry_q};

  // Accumulators, cleared by the first sample of each pass (no reset)
  always_ff @(posedge clk) begin
    acc_i <= 18'(sum_i >> 1);
    acc_q <= 18'(sum_q >> 1);
  end

endmodule
