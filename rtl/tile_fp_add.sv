// FP32 adder in three stages: align, add, normalize and round.
// The operand of larger magnitude is found first, so the significand difference is
// never negative. Subnormal inputs are read as zero, results below 2^-126 are flushed
// to zero of their sign, and every NaN result is 0x7FC00000.
module tile_fp_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // decode
  logic        a_zero;
  logic        b_zero;
  logic        a_nan;
  logic        b_nan;
  logic        a_infinite;
  logic        b_infinite;
  logic [23:0] a_significand;
  logic [23:0] b_significand;

  assign a_zero = (a[30:23] == 8'd0);
  assign b_zero = (b[30:23] == 8'd0);
  assign a_nan = (a[30:23] == 8'hFF) && (a[22:0] != 23'd0);
  assign b_nan = (b[30:23] == 8'hFF) && (b[22:0] != 23'd0);
  assign a_infinite = (a[30:23] == 8'hFF) && (a[22:0] == 23'd0);
  assign b_infinite = (b[30:23] == 8'hFF) && (b[22:0] == 23'd0);
  assign a_significand = a_zero ? 24'd0 : {1'b1, a[22:0]};
  assign b_significand = b_zero ? 24'd0 : {1'b1, b[22:0]};

  // order by magnitude
  logic        swap;
  logic [7:0]  a_minus_b;
  logic [7:0]  b_minus_a;
  logic [7:0]  distance;
  logic [23:0] small_significand;

  assign swap = ({b[30:23], b_significand[22:0]} > {a[30:23], a_significand[22:0]});
  assign a_minus_b = a[30:23] - b[30:23];
  assign b_minus_a = b[30:23] - a[30:23];
  assign distance = swap ? b_minus_a : a_minus_b;
  assign small_significand = swap ? a_significand : b_significand;

  // align the smaller operand, keeping guard, round and sticky
  logic [4:0]  shift;
  logic [57:0] shifted;

  assign shift = (distance > 8'd31) ? 5'd31 : distance[4:0];
  assign shifted = {small_significand, 2'b00, 32'd0} >> shift;

  logic [23:0] big_q;
  logic [25:0] small_q;
  logic        sticky_q;
  logic [7:0]  exponent_q;
  logic        sign_q;
  logic        subtract_q;
  logic        both_zero_q;
  logic        zero_sign_q;
  logic        nan_q;
  logic        infinite_q;
  logic        infinite_sign_q;

  always_ff @(posedge clk) begin
    big_q <= swap ? b_significand : a_significand;
    small_q <= shifted[57:32];
    sticky_q <= |shifted[31:0];
    exponent_q <= swap ? b[30:23] : a[30:23];
    sign_q <= swap ? b[31] : a[31];
    subtract_q <= a[31] ^ b[31];
    both_zero_q <= a_zero & b_zero;
    zero_sign_q <= a[31] & b[31];
    nan_q <= a_nan | b_nan | (a_infinite & b_infinite & (a[31] ^ b[31]));
    infinite_q <= a_infinite | b_infinite;
    infinite_sign_q <= a_infinite ? a[31] : b[31];
  end

  // add or subtract, then count leading zeros
  logic [27:0] big_field;
  logic [27:0] small_field;
  logic [27:0] total;
  logic [4:0]  zeros;

  assign big_field = {1'b0, big_q, 3'b000};
  assign small_field = {1'b0, small_q, sticky_q};
  assign total = subtract_q ? (big_field - small_field) : (big_field + small_field);

  always_comb begin
    zeros = 5'd28;
    for (int bit_index = 0; bit_index <= 27; bit_index++) begin
      if (total[bit_index]) begin
        zeros = 5'(27 - bit_index);
      end
    end
  end

  logic [27:0] total_q;
  logic [4:0]  zeros_q;
  logic [8:0]  exponent_add_q;
  logic [8:0]  exponent_carry_q;
  logic        sign_add_q;
  logic        both_zero_add_q;
  logic        zero_sign_add_q;
  logic        nan_add_q;
  logic        infinite_add_q;
  logic        infinite_sign_add_q;

  always_ff @(posedge clk) begin
    total_q <= total;
    zeros_q <= zeros;
    exponent_add_q <= {1'b0, exponent_q} + 9'd1;
    exponent_carry_q <= {1'b0, exponent_q} + 9'd2;
    sign_add_q <= sign_q;
    both_zero_add_q <= both_zero_q;
    zero_sign_add_q <= zero_sign_q;
    nan_add_q <= nan_q;
    infinite_add_q <= infinite_q;
    infinite_sign_add_q <= infinite_sign_q;
  end

  // normalize and round to nearest even
  // A result that moved by at most one place rounds. One that lost two or more leading
  // bits comes from operands at most one place apart, so it is exact and only shifts.
  logic [23:0]        far_kept;
  logic [24:0]        far_next;
  logic               guard;
  logic               sticky;
  logic               round_up;
  logic [24:0]        rounded;
  logic [27:0]        near_shifted;
  logic               near;
  logic signed [9:0]  exponent;
  logic signed [9:0]  exponent_up;
  logic               exact_zero;

  // The three increments start at the register, ahead of the rounding decision.
  logic [24:0] next_wide;
  logic [24:0] next_middle;
  logic [24:0] next_narrow;

  assign next_wide = {1'b0, total_q[27:4]} + 25'd1;
  assign next_middle = {1'b0, total_q[26:3]} + 25'd1;
  assign next_narrow = {1'b0, total_q[25:2]} + 25'd1;

  always_comb begin
    case (zeros_q[1:0])
      2'd0: begin
        far_kept = total_q[27:4];
        far_next = next_wide;
        guard = total_q[3];
        sticky = |total_q[2:0];
      end
      2'd1: begin
        far_kept = total_q[26:3];
        far_next = next_middle;
        guard = total_q[2];
        sticky = |total_q[1:0];
      end
      default: begin
        far_kept = total_q[25:2];
        far_next = next_narrow;
        guard = total_q[1];
        sticky = total_q[0];
      end
    endcase
  end

  assign near = (zeros_q > 5'd2);
  assign round_up = guard & (sticky | far_kept[0]);
  assign rounded = round_up ? far_next : {1'b0, far_kept};
  assign near_shifted = total_q << zeros_q;
  assign exact_zero = (total_q == 28'd0);

  // exponent for both outcomes of the rounding
  assign exponent = signed'({1'b0, exponent_add_q}) - signed'({5'd0, zeros_q});
  assign exponent_up = signed'({1'b0, exponent_carry_q}) - signed'({5'd0, zeros_q});

  logic        overflow;
  logic        underflow;
  logic [7:0]  biased;
  logic [22:0] mantissa;

  always_comb begin
    if (!near && rounded[24]) begin
      overflow = (exponent_up >= 10'sd255);
      underflow = (exponent_up <= 10'sd0);
      biased = exponent_up[7:0];
      mantissa = 23'd0;
    end else begin
      overflow = (exponent >= 10'sd255);
      underflow = (exponent <= 10'sd0);
      biased = exponent[7:0];
      mantissa = near ? near_shifted[26:4] : rounded[22:0];
    end
  end

  always_ff @(posedge clk) begin
    if (nan_add_q) begin
      sum <= 32'h7FC00000;
    end else if (infinite_add_q) begin
      sum <= {infinite_sign_add_q, 8'hFF, 23'd0};
    end else if (exact_zero) begin
      sum <= {both_zero_add_q & zero_sign_add_q, 31'd0};
    end else if (overflow) begin
      sum <= {sign_add_q, 8'hFF, 23'd0};
    end else if (underflow) begin
      sum <= {sign_add_q, 31'd0};
    end else begin
      sum <= {sign_add_q, biased, mantissa};
    end
  end

endmodule
