// Running sum l = (l x r) + P of one row, from the BF16 values sent, in two stages.
// One of r and P is always exactly 1.0, so a key either adds P to l, or scales l by r
// and adds 1.0. The first stage forms the exact product or the aligned addend, the
// second rounds. Both roundings of l x r + 1.0 are taken from the exact product in
// one step, so the loop through l stays within the two cycles between keys.
module tile_sum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        key_valid,
  input  logic        key_first,
  input  logic        key_visible,
  input  logic        key_poison,
  input  logic        key_rising,
  input  logic        key_empty,
  input  logic [14:0] power,
  output logic [31:0] next_sum
);

  // row state
  logic        state_zero;
  logic [7:0]  state_exponent;
  logic [23:0] state_significand;

  logic        sum_zero;
  logic [7:0]  power_exponent;
  logic [7:0]  power_significand;
  logic        power_zero;
  logic        scale;
  logic        add;

  assign sum_zero = key_first | state_zero;
  assign power_exponent = power[14:7];
  assign power_zero = (power[14:7] == 8'd0);
  assign power_significand = power_zero ? 8'd0 : {1'b1, power[6:0]};
  assign scale = key_valid & key_visible & ~key_poison & key_rising;
  assign add = key_valid & key_visible & ~key_poison & ~key_rising;

  // exact product l x r
  logic [32:0] rows [8];
  logic [32:0] pair [2];
  logic [31:0] product;

  for (genvar row = 0; row < 8; row++) begin : g_row
    assign rows[row] = {9'd0, state_significand & {24{power_significand[row]}}} << row;
  end

  tile_csa_tree #(
    .WIDTH (33),
    .ROWS  (8),
    .STOP  (2)
  ) tree (
    .rows_in  (rows),
    .rows_out (pair)
  );

  assign product = 32'(pair[0] + pair[1]);

  // places of 1.0 and of 2^-23 in the product
  // The product weighs 2^(exponent_sum - 284) a unit, so 1.0 sits at bit 284 - exponent_sum
  // and 2^-23 at bit 261 - exponent_sum.
  logic [8:0]  exponent_sum;
  logic [5:0]  one_place;
  logic [5:0]  unit;
  logic [31:0] below_half;

  assign exponent_sum = {1'b0, state_exponent} + {1'b0, power_exponent};
  assign one_place = (exponent_sum >= 9'd253) ? 6'(9'd284 - exponent_sum) : 6'd31;
  assign unit = (exponent_sum <= 9'd221) ? 6'd40 : 6'(9'd261 - exponent_sum);
  assign below_half = (unit > 6'd32) ? 32'hFFFFFFFF : ((32'd1 << (unit - 6'd1)) - 32'd1);

  // addend P aligned to l, eight bits below its last place
  logic [7:0]  distance;
  logic [31:0] aligned;

  assign distance = state_exponent - power_exponent;
  assign aligned = {power_significand, 24'd0} >> ((distance > 8'd31) ? 5'd31 : distance[4:0]);

  // stage register
  logic        valid_q;
  logic        first_q;
  logic        scale_q;
  logic        add_q;
  logic        scale_to_one_q;
  logic [31:0] product_q;
  logic [8:0]  exponent_sum_q;
  logic [5:0]  one_place_q;
  logic [5:0]  unit_q;
  logic [31:0] below_half_q;
  logic [31:0] aligned_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= key_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_q <= key_first;
    scale_q <= scale;
    add_q <= add;
    scale_to_one_q <= sum_zero | power_zero | key_empty;
    product_q <= product;
    exponent_sum_q <= exponent_sum;
    one_place_q <= one_place;
    unit_q <= unit;
    below_half_q <= below_half;
    aligned_q <= aligned;
  end

  // l x r + 1.0 at or above 2.0: both roundings at the grid of l x r
  // 1.0 lies at bit 14 or above of the product, because l stays below 2^17 (a query
  // block has at most 65,536 keys), so it never meets the rounding bits. The sum is
  // rounded once at the grid of l x r, and once more a place higher when it reaches
  // the next power of two.
  logic        high_product;
  logic        high_case;
  logic [24:0] high_field;
  logic [24:0] high_one;
  logic        high_guard;
  logic        high_sticky;
  logic        high_round;
  logic        high_half_round;
  logic [24:0] high_once;
  logic [24:0] high_twice;
  logic [23:0] high_significand;
  logic [7:0]  high_exponent;

  assign high_product = product_q[31];
  assign high_case = (exponent_sum_q >= 9'd254) | ((exponent_sum_q == 9'd253) & high_product);
  assign high_field = high_product ? {1'b0, product_q[31:8]} : {1'b0, product_q[30:7]};
  assign high_one = 25'd1 << (one_place_q - (high_product ? 6'd8 : 6'd7));
  assign high_guard = high_product ? product_q[7] : product_q[6];
  assign high_sticky = high_product ? (|product_q[6:0]) : (|product_q[5:0]);
  assign high_round = high_guard & (high_sticky | high_field[0]);
  assign high_half_round = high_round ? (high_field[0] | high_field[1]) : (high_field[0] & high_field[1]);
  // Each sum takes its rounding bit as a carry in below bit 0, so it stays one adder.
  assign high_once = 25'(({high_field, high_round} + {high_one, high_round}) >> 1);
  assign high_twice = 25'(({1'b0, high_field[24:1], high_half_round} + {1'b0, high_one[24:1], high_half_round}) >> 1);

  logic [7:0] high_base [4];

  for (genvar offset = 0; offset < 4; offset++) begin : g_high_base
    assign high_base[offset] = 8'(exponent_sum_q - 9'd127 + 9'(offset));
  end

  always_comb begin
    if (!high_once[24]) begin
      high_significand = high_once[23:0];
      high_exponent = high_base[{1'b0, high_product}];
    end else if (high_twice[24]) begin
      high_significand = 24'h800000;
      high_exponent = high_base[high_product ? 3 : 2];
    end else begin
      high_significand = high_twice[23:0];
      high_exponent = high_base[high_product ? 2 : 1];
    end
  end

  // l x r + 1.0 below 2.0: l x r is rounded at its own grid, then at 2^-23
  // The grid of l x r is bit 7 or 8 of the product and 2^-23 lies at bit unit. The
  // second rounding goes up when the first leaves more than half a unit, and to even
  // when it leaves exactly half.
  logic [24:0] low_shifted;
  logic [23:0] low_next;
  logic [31:0] middle;
  logic        unit_guard;
  logic        unit_odd;
  logic        middle_any;
  logic        middle_all;
  logic        grid_guard;
  logic        grid_sticky;
  logic        grid_round;
  logic        unit_round;
  logic [23:0] low_chosen;
  logic [24:0] low_total;

  assign low_shifted = 25'({1'b0, product_q} >> (unit_q - 6'd1));
  assign unit_guard = low_shifted[0];
  assign unit_odd = low_shifted[1];
  assign middle = below_half_q & (high_product ? 32'hFFFFFF00 : 32'hFFFFFF80);
  assign middle_any = |(product_q & middle);
  assign middle_all = &(product_q | ~middle);
  assign grid_guard = high_product ? product_q[7] : product_q[6];
  assign grid_sticky = high_product ? (|product_q[6:0]) : (|product_q[5:0]);
  assign grid_round = grid_guard & (grid_sticky | (high_product ? product_q[8] : product_q[7]));
  assign unit_round = (unit_guard & (middle_any | grid_round | unit_odd))
                    | (~unit_guard & middle_all & grid_round & unit_odd);
  assign low_next = low_shifted[24:1] + 24'd1;
  assign low_chosen = unit_round ? low_next : low_shifted[24:1];
  assign low_total = low_chosen[23] ? 25'h1000000 : {2'b01, low_chosen[22:0]};

  // l + P
  logic [24:0] add_floor;
  logic [24:0] add_ceiling;
  logic        add_guard;
  logic        add_sticky;
  logic        add_carry;
  logic        add_round;
  logic [24:0] add_total;
  logic [23:0] add_significand;
  logic [7:0]  add_exponent;

  // The sum plus one is written as a subtraction of the complement, which is one adder.
  assign add_floor = {1'b0, state_significand} + {1'b0, aligned_q[31:8]};
  assign add_ceiling = {1'b0, state_significand} - {1'b1, ~aligned_q[31:8]};
  assign add_guard = aligned_q[7];
  assign add_sticky = |aligned_q[6:0];
  assign add_carry = add_floor[24];
  assign add_round = add_carry ? (add_floor[0] & (add_guard | add_sticky | add_floor[1]))
                               : (add_guard & (add_sticky | add_floor[0]));
  assign add_total = add_round ? add_ceiling : add_floor;

  always_comb begin
    if (add_carry) begin
      add_significand = add_total[24:1];
      add_exponent = state_exponent + 8'd1;
    end else if (add_total[24]) begin
      add_significand = 24'h800000;
      add_exponent = state_exponent + 8'd1;
    end else begin
      add_significand = add_total[23:0];
      add_exponent = state_exponent;
    end
  end

  // next state
  logic        next_zero;
  logic [7:0]  next_exponent;
  logic [23:0] next_significand;

  always_comb begin
    next_zero = state_zero | first_q;
    next_exponent = state_exponent;
    next_significand = state_significand;
    if (scale_q) begin
      next_zero = 1'b0;
      if (scale_to_one_q) begin
        next_exponent = 8'd127;
        next_significand = 24'h800000;
      end else if (high_case) begin
        next_exponent = high_exponent;
        next_significand = high_significand;
      end else if (low_total[24]) begin
        next_exponent = 8'd128;
        next_significand = 24'h800000;
      end else begin
        next_exponent = 8'd127;
        next_significand = low_total[23:0];
      end
    end else if (add_q) begin
      next_zero = 1'b0;
      next_exponent = add_exponent;
      next_significand = add_significand;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_zero <= 1'b1;
    end else if (valid_q) begin
      state_zero <= next_zero;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q) begin
      state_exponent <= next_exponent;
      state_significand <= next_significand;
    end
  end

  assign next_sum = next_zero ? 32'd0 : {1'b0, next_exponent, next_significand[22:0]};

endmodule
