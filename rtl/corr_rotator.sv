// Phase rotator: removes the hypothesis's Doppler from each sample.
// The input register takes the stream ports. A valid sample of the pass gets
// phase n * step, whose top eight bits index a quarter-wave table of
// 127 sin, and is multiplied by the cosine and sine in the second stage. The
// reference and the sample's flags travel alongside, and the rotated sample is
// zero in every cycle that carries none.
module corr_rotator (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              bc_valid,
  input  logic [7:0]        bc_sample,
  input  logic [1:0]        bc_ref,
  input  logic              bc_first,
  input  logic              bc_last,

  output logic              in_valid,
  output logic              in_first,
  output logic              in_last,
  input  logic              accept,
  input  logic              accept_first,
  input  logic              accept_ref_valid,
  input  logic              flush,
  input  logic [15:0]       phase_step,

  output logic              sample_valid,
  output logic              sample_first,
  output logic              sample_last,
  output logic signed [7:0] sample_i,
  output logic signed [7:0] sample_q,
  output logic [1:0]        ref_symbol,
  output logic              ref_valid
);

  // 127 sin(2 pi m / 256), rounded, for m = 0 to 64
  function automatic logic [6:0] sine_magnitude(input logic [6:0] angle);
    case (angle)
      7'd0: sine_magnitude = 7'd0;
      7'd1: sine_magnitude = 7'd3;
      7'd2: sine_magnitude = 7'd6;
      7'd3: sine_magnitude = 7'd9;
      7'd4: sine_magnitude = 7'd12;
      7'd5: sine_magnitude = 7'd16;
      7'd6: sine_magnitude = 7'd19;
      7'd7: sine_magnitude = 7'd22;
      7'd8: sine_magnitude = 7'd25;
      7'd9: sine_magnitude = 7'd28;
      7'd10: sine_magnitude = 7'd31;
      7'd11: sine_magnitude = 7'd34;
      7'd12: sine_magnitude = 7'd37;
      7'd13: sine_magnitude = 7'd40;
      7'd14: sine_magnitude = 7'd43;
      7'd15: sine_magnitude = 7'd46;
      7'd16: sine_magnitude = 7'd49;
      7'd17: sine_magnitude = 7'd51;
      7'd18: sine_magnitude = 7'd54;
      7'd19: sine_magnitude = 7'd57;
      7'd20: sine_magnitude = 7'd60;
      7'd21: sine_magnitude = 7'd63;
      7'd22: sine_magnitude = 7'd65;
      7'd23: sine_magnitude = 7'd68;
      7'd24: sine_magnitude = 7'd71;
      7'd25: sine_magnitude = 7'd73;
      7'd26: sine_magnitude = 7'd76;
      7'd27: sine_magnitude = 7'd78;
      7'd28: sine_magnitude = 7'd81;
      7'd29: sine_magnitude = 7'd83;
      7'd30: sine_magnitude = 7'd85;
      7'd31: sine_magnitude = 7'd88;
      7'd32: sine_magnitude = 7'd90;
      7'd33: sine_magnitude = 7'd92;
      7'd34: sine_magnitude = 7'd94;
      7'd35: sine_magnitude = 7'd96;
      7'd36: sine_magnitude = 7'd98;
      7'd37: sine_magnitude = 7'd100;
      7'd38: sine_magnitude = 7'd102;
      7'd39: sine_magnitude = 7'd104;
      7'd40: sine_magnitude = 7'd106;
      7'd41: sine_magnitude = 7'd107;
      7'd42: sine_magnitude = 7'd109;
      7'd43: sine_magnitude = 7'd111;
      7'd44: sine_magnitude = 7'd112;
      7'd45: sine_magnitude = 7'd113;
      7'd46: sine_magnitude = 7'd115;
      7'd47: sine_magnitude = 7'd116;
      7'd48: sine_magnitude = 7'd117;
      7'd49: sine_magnitude = 7'd118;
      7'd50: sine_magnitude = 7'd120;
      7'd51: sine_magnitude = 7'd121;
      7'd52: sine_magnitude = 7'd122;
      7'd53: sine_magnitude = 7'd122;
      7'd54: sine_magnitude = 7'd123;
      7'd55: sine_magnitude = 7'd124;
      7'd56: sine_magnitude = 7'd125;
      7'd57: sine_magnitude = 7'd125;
      7'd58: sine_magnitude = 7'd126;
      7'd59: sine_magnitude = 7'd126;
      7'd60: sine_magnitude = 7'd126;
      7'd61: sine_magnitude = 7'd127;
      7'd62: sine_magnitude = 7'd127;
      7'd63: sine_magnitude = 7'd127;
      7'd64: sine_magnitude = 7'd127;
      default: sine_magnitude = 7'd0;
    endcase
  endfunction

  logic [7:0]         in_sample;
  logic [1:0]         in_ref;
  logic [15:0]        phase;
  logic [15:0]        phase_now;
  logic [1:0]         quadrant;
  logic [5:0]         offset;
  logic [7:0]         sin_part;
  logic [7:0]         cos_part;
  logic [7:0]         cos_now;
  logic [7:0]         sin_now;
  logic               lookup_valid;
  logic               lookup_first;
  logic               lookup_last;
  logic [1:0]         lookup_ref;
  logic               lookup_ref_valid;
  logic signed [3:0]  lookup_i;
  logic signed [3:0]  lookup_q;
  logic signed [7:0]  lookup_cos;
  logic signed [7:0]  lookup_sin;
  logic signed [11:0] product_ic;
  logic signed [11:0] product_qs;
  logic signed [11:0] product_qc;
  logic signed [11:0] product_is;
  logic signed [12:0] rotated_i;
  logic signed [12:0] rotated_q;
  logic               lookup_live;

  // Input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_last <= 1'b0;
    end else begin
      in_valid <= bc_valid;
      in_first <= bc_first;
      in_last <= bc_last;
    end
  end

  always_ff @(posedge clk) begin
    in_sample <= bc_sample;
    in_ref <= bc_ref;
  end

  // Phase of this sample, 0 for the first
  assign phase_now = accept_first ? 16'd0 : phase;

  always_ff @(posedge clk) begin
    if (accept) begin
      phase <= phase_now + phase_step;
    end
  end

  // Quarter-wave lookup
  assign quadrant = phase_now[15:14];
  assign offset = phase_now[13:8];
  assign sin_part = {1'b0, sine_magnitude({1'b0, offset})};
  assign cos_part = {1'b0, sine_magnitude(7'd64 - {1'b0, offset})};

  always_comb begin
    case (quadrant)
      2'd0: begin
        cos_now = cos_part;
        sin_now = sin_part;
      end
      2'd1: begin
        cos_now = -sin_part;
        sin_now = cos_part;
      end
      2'd2: begin
        cos_now = -cos_part;
        sin_now = -sin_part;
      end
      default: begin
        cos_now = sin_part;
        sin_now = -cos_part;
      end
    endcase
  end

  // Lookup stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= accept;
    end
  end

  // Written every cycle and qualified by lookup_valid (no reset)
  always_ff @(posedge clk) begin
    lookup_first <= accept_first;
    lookup_last <= in_last;
    lookup_ref <= in_ref;
    lookup_ref_valid <= accept_ref_valid;
    lookup_i <= in_sample[7:4];
    lookup_q <= in_sample[3:0];
    lookup_cos <= cos_now;
    lookup_sin <= sin_now;
  end

  // Derotation, rounded to 8 bits
  assign product_ic = lookup_i * lookup_cos;
  assign product_qs = lookup_q * lookup_sin;
  assign product_qc = lookup_q * lookup_cos;
  assign product_is = lookup_i * lookup_sin;
  assign rotated_i = 13'(product_ic) + 13'(product_qs) + 13'sd16;
  assign rotated_q = 13'(product_qc) - 13'(product_is) + 13'sd16;

  // Rotated stage, zero without a sample
  assign lookup_live = lookup_valid & ~flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      sample_last <= 1'b0;
    end else begin
      sample_valid <= lookup_live;
      sample_first <= lookup_live & lookup_first;
      sample_last <= lookup_live & lookup_last;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_live) begin
      sample_i <= 8'(rotated_i >>> 5);
      sample_q <= 8'(rotated_q >>> 5);
    end else begin
      sample_i <= 8'sd0;
      sample_q <= 8'sd0;
    end
    ref_symbol <= lookup_ref;
    ref_valid <= lookup_ref_valid;
  end

endmodule
