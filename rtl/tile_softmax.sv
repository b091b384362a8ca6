// Running max m of one row, its exponent reference c = ceil(m), and the exp2 input of each key.
// The first stage compares the score t with m and updates both. The second forms n = c - t
// exactly in fixed point (c is an integer, so only t has bits below 2^0), from |t| and |c|
// below 256 directly and from the two significands above that. A key that leaves c as it is
// takes exp2 of -n, and a key that raises the max takes exp2 of the fraction of -t and sends
// r = 2^floor(n), which is an exponent alone.
module tile_softmax
  import attn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        key_valid,
  input  logic        key_first,
  input  logic        key_masked,
  input  logic [31:0] score,
  output logic        update_visible,
  output logic        update_poison,
  output logic [7:0]  rescale_exponent,
  output logic [31:0] row_max,
  output logic        row_nan,
  output logic [25:0] distance,
  output logic        distance_sticky,
  output logic        distance_saturated
);

  // row state
  // The reference is held as an FP32 word, which is exact: every FP32 value of magnitude
  // 2^23 or more is an integer, and below that the ceiling is at most 2^23. A two's
  // complement copy serves while |c| < 256.
  logic        state_empty;
  logic        state_nan;
  logic [31:0] state_max;
  logic [31:0] state_ceiling;
  logic [8:0]  state_ceiling_low;

  logic empty;
  logic poisoned;

  assign empty = key_first | state_empty;
  assign poisoned = ~key_first & state_nan;

  // compare t with m
  logic [7:0]  score_exponent;
  logic [23:0] score_significand;
  logic        score_finite;
  logic        magnitude_greater;
  logic        magnitude_equal;
  logic        greater;
  logic        visible;
  logic        poison;
  logic        rising;

  assign score_exponent = score[30:23];
  assign score_significand = {score_exponent != 8'd0, score[22:0]};
  assign score_finite = (score_exponent != 8'hFF);
  assign magnitude_greater = (score[30:0] > state_max[30:0]);
  assign magnitude_equal = (score[30:0] == state_max[30:0]);

  always_comb begin
    case ({score[31], state_max[31]})
      2'b00:   greater = magnitude_greater;
      2'b01:   greater = ~((score[30:0] == 31'd0) & (state_max[30:0] == 31'd0));
      2'b10:   greater = 1'b0;
      default: greater = ~magnitude_greater & ~magnitude_equal;
    endcase
  end

  assign visible = key_valid & ~key_masked;
  assign poison = visible & (poisoned | ~score_finite);
  assign rising = visible & ~poison & (empty | greater);

  // |t| in the fixed-point field: bit 25 weighs 2^7, bit 0 weighs 2^-18
  logic [7:0]  fixed_shift;
  logic [57:0] fixed_wide;
  logic [25:0] score_fixed;
  logic        score_fixed_sticky;
  logic        score_low;

  assign fixed_shift = 8'd134 - score_exponent;
  assign fixed_wide = {score_significand, 2'b00, 32'd0} >> ((fixed_shift > 8'd31) ? 5'd31 : fixed_shift[4:0]);
  assign score_fixed = fixed_wide[57:32];
  assign score_fixed_sticky = |fixed_wide[31:0];
  assign score_low = (score_exponent <= 8'd134);

  // fraction of |t| from 256 up, where every bit lies at or above 2^-15
  logic [7:0]  fraction_shift;
  logic [17:0] high_fraction;

  assign fraction_shift = score_exponent - 8'd135;
  assign high_fraction = (score_exponent > 8'd149) ? 18'd0 : 18'({score_significand[14:0], 3'b000} << fraction_shift[3:0]);

  // ceil(t)
  // Setting every bit below the unit and adding one rounds a positive t up in one adder.
  logic [7:0]  mask_shift;
  logic [23:0] fraction_mask;
  logic        fraction_any;
  logic [24:0] rounded_up;
  logic [31:0] score_ceiling;
  logic [8:0]  score_ceiling_low;

  assign mask_shift = score_exponent - 8'd126;
  assign fraction_mask = (score_exponent <= 8'd126) ? 24'hFFFFFF
                       : (score_exponent >= 8'd150) ? 24'd0
                       : (24'hFFFFFF >> mask_shift[4:0]);
  assign fraction_any = |(score_significand & fraction_mask);
  assign rounded_up = {1'b0, score_significand | fraction_mask} + 25'd1;

  always_comb begin
    if (score[30:0] == 31'd0) begin
      score_ceiling = 32'd0;
    end else if (!fraction_any) begin
      score_ceiling = score;
    end else if (score[31]) begin
      score_ceiling = (score_exponent <= 8'd126) ? 32'd0 : {score[31:23], score[22:0] & ~fraction_mask[22:0]};
    end else if (score_exponent <= 8'd126) begin
      score_ceiling = 32'h3F800000;
    end else if (rounded_up[24]) begin
      score_ceiling = {1'b0, score_exponent + 8'd1, 23'd0};
    end else begin
      score_ceiling = {1'b0, score_exponent, rounded_up[22:0]};
    end
  end

  assign score_ceiling_low = ({1'b0, score_fixed[25:18]} ^ {9{score[31]}}) + 9'(score[31] | fraction_any);

  // state update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_empty <= 1'b1;
      state_nan <= 1'b0;
    end else if (key_valid) begin
      state_empty <= empty & ~rising;
      state_nan <= poisoned | poison;
    end
  end

  always_ff @(posedge clk) begin
    if (rising) begin
      state_max <= score;
      state_ceiling <= score_ceiling;
      state_ceiling_low <= score_ceiling_low;
    end
  end

  // n = c - t above 256: same signs and exponents at most one apart, else |n| >= 128
  // The significands are aligned to the larger exponent F, a unit weighing 2^(F-151), and
  // the operands are swapped for negative values so that one subtraction gives n.
  logic [7:0]  ceiling_exponent;
  logic [23:0] ceiling_significand;
  logic        exponent_equal;
  logic        score_above;
  logic        ceiling_above;
  logic [24:0] score_aligned;
  logic [24:0] ceiling_aligned;
  logic [24:0] minuend;
  logic [24:0] subtrahend;
  logic [25:0] high_difference;
  logic        high_reachable;
  logic [7:0]  high_exponent;

  assign ceiling_exponent = state_ceiling[30:23];
  assign ceiling_significand = {ceiling_exponent != 8'd0, state_ceiling[22:0]};
  assign exponent_equal = (score_exponent == ceiling_exponent);
  assign score_above = (score_exponent == ceiling_exponent + 8'd1);
  assign ceiling_above = (ceiling_exponent == score_exponent + 8'd1);
  assign score_aligned = ceiling_above ? {1'b0, score_significand} : {score_significand, 1'b0};
  assign ceiling_aligned = score_above ? {1'b0, ceiling_significand} : {ceiling_significand, 1'b0};
  assign minuend = score[31] ? score_aligned : ceiling_aligned;
  assign subtrahend = score[31] ? ceiling_aligned : score_aligned;
  assign high_difference = {1'b0, minuend} - {1'b0, subtrahend};
  assign high_reachable = (score[31] == state_ceiling[31]) & (exponent_equal | score_above | ceiling_above);
  assign high_exponent = ceiling_above ? ceiling_exponent : score_exponent;

  // stage register
  logic        low_range_q;
  logic        score_sign_q;
  logic [25:0] score_operand_q;
  logic        score_sticky_q;
  logic [8:0]  ceiling_low_q;
  logic [25:0] high_difference_q;
  logic        high_reachable_q;
  logic [7:0]  high_exponent_q;

  logic        visible_q;
  logic        poison_q;
  logic        rising_q;
  logic        empty_q;
  logic [31:0] max_q;
  logic        nan_q;

  always_ff @(posedge clk) begin
    visible_q <= visible;
    poison_q <= poison;
    rising_q <= rising;
    empty_q <= empty;
    if (rising) begin
      max_q <= score;
    end else if (empty) begin
      max_q <= FP32_MINUS_INFINITY;
    end else begin
      max_q <= state_max;
    end
    nan_q <= poisoned | poison;
    low_range_q <= score_low & (ceiling_exponent <= 8'd134);
    score_sign_q <= score[31];
    score_operand_q <= score_low ? score_fixed : {8'd0, high_fraction};
    score_sticky_q <= score_low & score_fixed_sticky;
    ceiling_low_q <= state_ceiling_low;
    high_difference_q <= high_difference;
    high_reachable_q <= high_reachable;
    high_exponent_q <= high_exponent;
  end

  // n below 256, as 10 integer and 18 fraction bits
  // A positive t with bits below 2^-18 takes one more from the floor of n. The fraction
  // bits of n are those of -t whatever c is, so they also serve a key that raises the max.
  logic        low_carry;
  logic [27:0] low_n;

  assign low_carry = ~score_sign_q & ~score_sticky_q;
  assign low_n = {ceiling_low_q[8], ceiling_low_q, 18'd0}
               + (score_sign_q ? {2'b00, score_operand_q} : {2'b11, ~score_operand_q})
               + 28'(low_carry);

  // n above 256: the difference shifted to a unit of 2^-18
  logic [7:0]  high_shift;
  logic [55:0] high_wide;
  logic        high_saturated;

  assign high_shift = high_exponent_q - 8'd133;
  assign high_wide = {{30{high_difference_q[25]}}, high_difference_q} << high_shift[4:0];
  assign high_saturated = ~high_reachable_q
                        | ((high_shift > 8'd31) & (high_difference_q != 26'd0))
                        | ((high_wide[55:27] != 29'd0) & (high_wide[55:27] != {29{1'b1}}));

  // outcome: exp2 input and the rescale exponent (zero for r = +0)
  logic [27:0] n;
  logic        n_saturated;
  logic [9:0]  rescale_sum;
  logic [7:0]  rising_exponent;

  assign n = low_range_q ? low_n : high_wide[27:0];
  assign n_saturated = ~low_range_q & high_saturated;
  assign rescale_sum = n[27:18] + 10'd127;
  assign rising_exponent = (empty_q | n_saturated | rescale_sum[9]) ? 8'd0 : rescale_sum[7:0];

  always_ff @(posedge clk) begin
    update_visible <= visible_q;
    update_poison <= poison_q;
    rescale_exponent <= rising_q ? rising_exponent : 8'd127;
    row_max <= max_q;
    row_nan <= nan_q;
    distance <= rising_q ? {8'd0, low_n[17:0]} : n[25:0];
    distance_sticky <= score_sticky_q;
    distance_saturated <= ~rising_q & (n_saturated | n[26]);
  end

endmodule
