// Drain power and profile update.
// Each drain slot takes the accumulators of cell 0, squares them in two stages
// and keeps bits 35 to 4 of I^2 + Q^2. With b the low 17 bits of a, inverted
// when a is negative, a^2 is b^2 plus 2b + 1 for a negative a, and b^2 needs
// half the partial products of a multiplier. The even lag of a word waits one
// cycle for the odd lag, and the two are merged with the stored word in one write.
module corr_power (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pass_abort,
  input  logic        pass_accumulate,

  input  logic        slot_start,
  input  logic        slot_end,
  input  logic        slot_store,
  input  logic        slot_last,
  input  logic [4:0]  slot_word,
  input  logic [17:0] drain_i,
  input  logic [17:0] drain_q,

  output logic        read_request,
  output logic [4:0]  read_word,
  output logic        write_request,
  output logic [4:0]  write_word,
  output logic        write_even,
  output logic        write_odd,
  output logic        write_last,
  input  logic [63:0] stored_word,
  output logic [63:0] write_data
);

  // Row j of a square, b_j * {b[16:j+1], 0, 1} << 2j
  function automatic logic [33:0] square_row(input logic [16:0] magnitude, input int index);
    logic [33:0] upper;
    upper = 34'(magnitude >> (index + 1));
    return magnitude[index] ? ((upper << (2 * index + 2)) | (34'd1 << (2 * index))) : 34'd0;
  endfunction

  // Rows 0 to 7 and the sign correction 2b + 1
  function automatic logic [25:0] square_low(input logic [16:0] magnitude, input logic negative);
    logic [33:0] total;
    total = negative ? {16'd0, magnitude, 1'b1} : 34'd0;
    for (int index = 0; index < 8; index++) begin
      total = total + square_row(magnitude, index);
    end
    return total[25:0];
  endfunction

  // Rows 8 to 16, all above bit 15
  function automatic logic [17:0] square_high(input logic [16:0] magnitude);
    logic [33:0] total;
    total = 34'd0;
    for (int index = 8; index < 17; index++) begin
      total = total + square_row(magnitude, index);
    end
    return total[33:16];
  endfunction

  logic [16:0] drain_magnitude_i;
  logic [16:0] drain_magnitude_q;
  logic        drain_negative_i;
  logic        drain_negative_q;
  logic        drain_store;
  logic        drain_end;
  logic        drain_last;
  logic [4:0]  drain_word;
  logic [25:0] square_low_i;
  logic [25:0] square_low_q;
  logic [17:0] square_high_i;
  logic [17:0] square_high_q;
  logic        square_store;
  logic        square_end;
  logic        square_last;
  logic [4:0]  square_word;
  logic [35:0] square_sum;
  logic [31:0] power_value;
  logic        power_store;
  logic [31:0] power_even;
  logic [32:0] sum_even;
  logic [32:0] sum_odd;
  logic [31:0] merged_even;
  logic [31:0] merged_odd;

  // Stored word read at the even slot
  assign read_request = slot_start & pass_accumulate;
  assign read_word = slot_word;

  // Drain stage, magnitude and sign
  always_ff @(posedge clk) begin
    drain_magnitude_i <= drain_i[16:0] ^ {17{drain_i[17]}};
    drain_magnitude_q <= drain_q[16:0] ^ {17{drain_q[17]}};
    drain_negative_i <= drain_i[17];
    drain_negative_q <= drain_q[17];
    drain_word <= slot_word;
  end

  // Square stage, partial sums
  always_ff @(posedge clk) begin
    square_low_i <= square_low(drain_magnitude_i, drain_negative_i);
    square_low_q <= square_low(drain_magnitude_q, drain_negative_q);
    square_high_i <= square_high(drain_magnitude_i);
    square_high_q <= square_high(drain_magnitude_q);
    square_word <= drain_word;
  end

  // Power stage, bits 35 to 4
  assign square_sum = {2'd0, square_high_i, 16'd0} + {2'd0, square_high_q, 16'd0} + {10'd0, square_low_i} + {10'd0, square_low_q};

  always_ff @(posedge clk) begin
    power_value <= 32'(square_sum >> 4);
    power_even <= power_value;
  end

  // Slot flags along the stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_store <= 1'b0;
      drain_end <= 1'b0;
      drain_last <= 1'b0;
      square_store <= 1'b0;
      square_end <= 1'b0;
      square_last <= 1'b0;
      power_store <= 1'b0;
    end else begin
      drain_store <= slot_store & ~pass_abort;
      drain_end <= slot_end & ~pass_abort;
      drain_last <= slot_last & ~pass_abort;
      square_store <= drain_store & ~pass_abort;
      square_end <= drain_end & ~pass_abort;
      square_last <= drain_last & ~pass_abort;
      power_store <= square_store & ~pass_abort;
    end
  end

  // Word write after its odd lag
  assign write_request = square_end;
  assign write_word = square_word;
  assign write_even = power_store;
  assign write_odd = square_store;
  assign write_last = square_last;

  // Saturating merge in the write cycle
  assign sum_even = {1'b0, stored_word[31:0]} + {1'b0, power_even};
  assign sum_odd = {1'b0, stored_word[63:32]} + {1'b0, power_value};
  assign merged_even = sum_even[32] ? 32'hFFFF_FFFF : sum_even[31:0];
  assign merged_odd = sum_odd[32] ? 32'hFFFF_FFFF : sum_odd[31:0];
  assign write_data = pass_accumulate ? {merged_odd, merged_even} : {power_value, power_even};

endmodule
