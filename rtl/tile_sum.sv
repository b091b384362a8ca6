// Running sum l = (l x r) + P of one row, from the BF16 values sent, in two stages.
// The rescale factor is a power of two, so l x r only moves the exponent of l. One
// rounded FP32 add of two non-negative values remains: the first stage orders and aligns
// the operands, the second adds and rounds, so the loop through l takes the two cycles
// between keys. A zero l is held as a zero exponent and significand.
module tile_sum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        key_valid,
  input  logic        key_first,
  input  logic [14:0] power,
  input  logic [7:0]  rescale_exponent,
  output logic [31:0] next_sum
);

  // row state
  logic [7:0]  state_exponent;
  logic [23:0] state_significand;

  // l x r
  // It is not flushed below 2^-126, nor set to zero for r = +0 (read as 2^-127). Both
  // happen only for a key that raises the max, whose P is at least 0.5, and l x r is then
  // below 2^-109 (l < 2^17), under the rounding bits of P, so the sum is P either way.
  logic [9:0]  scaled_exponent;
  logic [7:0]  power_exponent;
  logic [23:0] power_significand;

  assign scaled_exponent = {2'b00, state_exponent} + {2'b00, rescale_exponent} - 10'd127;
  assign power_exponent = power[14:7];
  assign power_significand = {power_exponent != 8'd0, power[6:0], 16'd0};

  // order by exponent and align the smaller operand
  logic [9:0]  scaled_minus_power;
  logic [9:0]  power_minus_scaled;
  logic        power_larger;
  logic [9:0]  gap;
  logic [4:0]  shift;
  logic [23:0] small_significand;
  logic [55:0] shifted;

  assign scaled_minus_power = scaled_exponent - {2'b00, power_exponent};
  assign power_minus_scaled = {2'b00, power_exponent} - scaled_exponent;
  assign power_larger = key_first | scaled_minus_power[9];
  assign gap = power_larger ? power_minus_scaled : scaled_minus_power;
  assign shift = (gap > 10'd31) ? 5'd31 : gap[4:0];
  assign small_significand = power_larger ? (key_first ? 24'd0 : state_significand) : power_significand;
  assign shifted = {small_significand, 32'd0} >> shift;

  // stage register
  logic        valid_q;
  logic [23:0] big_q;
  logic [7:0]  exponent_q;
  logic [23:0] small_q;
  logic        guard_q;
  logic        sticky_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= key_valid;
    end
  end

  always_ff @(posedge clk) begin
    big_q <= power_larger ? power_significand : state_significand;
    exponent_q <= power_larger ? power_exponent : scaled_exponent[7:0];
    small_q <= shifted[55:32];
    guard_q <= shifted[31];
    sticky_q <= |shifted[30:0];
  end

  // add and round to nearest even
  // The sum plus one is written as a subtraction of the complement, which is one adder.
  // With a carry out the sum is shifted down a place, and its low bit joins the guard.
  logic [24:0] add_floor;
  logic [24:0] add_ceiling;
  logic        add_carry;
  logic        add_round;
  logic [24:0] add_total;
  logic [7:0]  next_exponent;
  logic [23:0] next_significand;

  assign add_floor = {1'b0, big_q} + {1'b0, small_q};
  assign add_ceiling = {1'b0, big_q} - {1'b1, ~small_q};
  assign add_carry = add_floor[24];
  assign add_round = add_carry ? (add_floor[0] & (guard_q | sticky_q | add_floor[1]))
                               : (guard_q & (sticky_q | add_floor[0]));
  assign add_total = add_round ? add_ceiling : add_floor;

  always_comb begin
    if (add_carry) begin
      next_significand = add_total[24:1];
      next_exponent = exponent_q + 8'd1;
    end else if (add_total[24]) begin
      next_significand = 24'h800000;
      next_exponent = exponent_q + 8'd1;
    end else begin
      next_significand = add_total[23:0];
      next_exponent = exponent_q;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q) begin
      state_exponent <= next_exponent;
      state_significand <= next_significand;
    end
  end

  assign next_sum = {1'b0, next_exponent, next_significand[22:0]};

endmodule
