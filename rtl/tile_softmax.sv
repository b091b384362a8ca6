// Running max of one row and the distance of each key's score from it.
// The first stage compares the score t with the held max m and updates the row state.
// Only one exp2 is needed for each key, of -|t - m|, because the other of P and the
// rescale factor is exactly 1.0. The distance is formed in a fixed-point field with 18
// fraction bits, from |t| and |m| below 256 directly and from the two significands
// above that, where a distance below 256 needs exponents at most one apart.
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
  output logic        update_rising,
  output logic        update_empty,
  output logic [31:0] row_max,
  output logic        row_nan,
  output logic [25:0] distance,
  output logic        distance_sticky,
  output logic        distance_saturated
);

  // row state
  logic        state_empty;
  logic        state_nan;
  logic [31:0] state_max;
  logic [25:0] state_fixed;
  logic        state_fixed_sticky;

  logic empty;
  logic poisoned;

  assign empty = key_first | state_empty;
  assign poisoned = ~key_first & state_nan;

  // compare t with m
  logic [7:0]  score_exponent;
  logic [7:0]  max_exponent;
  logic [23:0] score_significand;
  logic [23:0] max_significand;
  logic        score_finite;
  logic        magnitude_greater;
  logic        magnitude_equal;
  logic        greater;
  logic        visible;
  logic        poison;
  logic        rising;

  assign score_exponent = score[30:23];
  assign max_exponent = state_max[30:23];
  assign score_significand = {score_exponent != 8'd0, score[22:0]};
  assign max_significand = {max_exponent != 8'd0, state_max[22:0]};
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

  // t in the fixed-point field: bit 25 weighs 2^7, bit 0 weighs 2^-18
  logic [7:0]  fixed_shift;
  logic [57:0] fixed_wide;
  logic [25:0] score_fixed;
  logic        score_fixed_sticky;

  assign fixed_shift = 8'd134 - score_exponent;
  assign fixed_wide = {score_significand, 2'b00, 32'd0} >> ((fixed_shift > 8'd31) ? 5'd31 : fixed_shift[4:0]);
  assign score_fixed = fixed_wide[57:32];
  assign score_fixed_sticky = |fixed_wide[31:0];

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
      state_fixed <= score_fixed;
      state_fixed_sticky <= score_fixed_sticky;
    end
  end

  // operands of the distance, larger magnitude first
  logic        low_range;
  logic        same_sign;
  logic [25:0] large_fixed;
  logic [25:0] small_fixed;
  logic        large_sticky;
  logic        small_sticky;

  assign low_range = (score_exponent <= 8'd134) & (max_exponent <= 8'd134);
  assign same_sign = (score[31] == state_max[31]);
  assign large_fixed = magnitude_greater ? score_fixed : state_fixed;
  assign small_fixed = magnitude_greater ? state_fixed : score_fixed;
  assign large_sticky = magnitude_greater ? score_fixed_sticky : state_fixed_sticky;
  assign small_sticky = magnitude_greater ? state_fixed_sticky : score_fixed_sticky;

  // significand difference above 256, exponents equal or one apart
  logic [24:0] score_minus_max;
  logic [24:0] max_minus_score;
  logic [24:0] score_minus_half_max;
  logic [24:0] max_minus_half_score;
  logic        exponent_equal;
  logic        score_above;
  logic        max_above;
  logic [24:0] high_difference;
  logic        high_reachable;
  logic [7:0]  high_exponent;

  assign score_minus_max = {score_significand, 1'b0} - {max_significand, 1'b0};
  assign max_minus_score = {max_significand, 1'b0} - {score_significand, 1'b0};
  assign score_minus_half_max = {score_significand, 1'b0} - {1'b0, max_significand};
  assign max_minus_half_score = {max_significand, 1'b0} - {1'b0, score_significand};
  assign exponent_equal = (score_exponent == max_exponent);
  assign score_above = (score_exponent == max_exponent + 8'd1);
  assign max_above = (max_exponent == score_exponent + 8'd1);

  always_comb begin
    if (exponent_equal) begin
      high_difference = magnitude_greater ? score_minus_max : max_minus_score;
    end else if (score_above) begin
      high_difference = score_minus_half_max;
    end else begin
      high_difference = max_minus_half_score;
    end
  end

  assign high_reachable = same_sign & (exponent_equal | score_above | max_above);
  assign high_exponent = magnitude_greater ? score_exponent : max_exponent;

  // stage register
  logic        low_range_q;
  logic        same_sign_q;
  logic [25:0] large_fixed_q;
  logic [25:0] small_fixed_q;
  logic        large_sticky_q;
  logic        small_sticky_q;
  logic [24:0] high_difference_q;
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
    low_range_q <= low_range;
    same_sign_q <= same_sign;
    large_fixed_q <= large_fixed;
    small_fixed_q <= small_fixed;
    large_sticky_q <= large_sticky;
    small_sticky_q <= small_sticky;
    high_difference_q <= high_difference;
    high_reachable_q <= high_reachable;
    high_exponent_q <= high_exponent;
  end

  // distance below 256
  // A subtrahend with bits below 2^-18 borrows one from the result, which keeps the
  // floor exact when only the subtrahend is inexact. With both inexact (both below 32)
  // the floor may come out one too high, which the exp2 bound allows. Near the exp2
  // limit of 126 at most one operand is inexact.
  logic        borrow;
  logic [26:0] low_distance;
  logic        low_saturated;

  assign borrow = small_sticky_q & ~large_sticky_q;

  assign low_distance = same_sign_q
                      ? ({1'b0, large_fixed_q} - {1'b0, small_fixed_q} - 27'(borrow))
                      : ({1'b0, large_fixed_q} + {1'b0, small_fixed_q});
  assign low_saturated = ~same_sign_q & low_distance[26];

  // distance above 256: the difference weighs 2^(F-151) a unit, F the larger exponent
  logic [7:0]  high_shift;
  logic [55:0] high_wide;
  logic        high_saturated;

  assign high_shift = high_exponent_q - 8'd133;
  assign high_wide = {31'd0, high_difference_q} << high_shift[4:0];
  assign high_saturated = ~high_reachable_q
                        | ((high_shift > 8'd31) & (high_difference_q != 25'd0))
                        | (high_wide[55:26] != 30'd0);

  always_ff @(posedge clk) begin
    update_visible <= visible_q;
    update_poison <= poison_q;
    update_rising <= rising_q;
    update_empty <= empty_q;
    row_max <= max_q;
    row_nan <= nan_q;
    distance <= low_range_q ? low_distance[25:0] : high_wide[25:0];
    distance_sticky <= low_range_q & (large_sticky_q | small_sticky_q);
    distance_saturated <= low_range_q ? low_saturated : high_saturated;
  end

endmodule
