// FP32 multiplier in two stages: partial products reduced to carry-save form, then
// two carry-propagate adders with the rounding constant already added at the guard
// position for each of the two normalizations. Ties are detected from the trailing
// zeros of the operands, so no sticky bit is taken from the product.
module tile_fp_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product
);

  // decode
  logic        a_zero;
  logic        b_zero;
  logic        a_special;
  logic        b_special;
  logic        a_nan;
  logic        b_nan;
  logic [23:0] a_significand;
  logic [23:0] b_significand;

  assign a_zero = (a[30:23] == 8'd0);
  assign b_zero = (b[30:23] == 8'd0);
  assign a_special = (a[30:23] == 8'hFF);
  assign b_special = (b[30:23] == 8'hFF);
  assign a_nan = a_special && (a[22:0] != 23'd0);
  assign b_nan = b_special && (b[22:0] != 23'd0);
  assign a_significand = {1'b1, a[22:0]};
  assign b_significand = {1'b1, b[22:0]};

  // partial products
  logic [47:0] rows [24];
  logic [47:0] pair [2];

  for (genvar row = 0; row < 24; row++) begin : g_row
    assign rows[row] = {24'd0, a_significand & {24{b_significand[row]}}} << row;
  end

  tile_csa_tree #(
    .WIDTH (48),
    .ROWS  (24),
    .STOP  (2)
  ) tree (
    .rows_in  (rows),
    .rows_out (pair)
  );

  // trailing zeros of both significands
  logic [4:0] a_trailing;
  logic [4:0] b_trailing;
  logic [5:0] trailing;

  always_comb begin
    a_trailing = 5'd23;
    b_trailing = 5'd23;
    for (int bit_index = 22; bit_index >= 0; bit_index--) begin
      if (a[bit_index]) begin
        a_trailing = 5'(bit_index);
      end
      if (b[bit_index]) begin
        b_trailing = 5'(bit_index);
      end
    end
  end

  assign trailing = {1'b0, a_trailing} + {1'b0, b_trailing};

  // exponent and range for the three normalizations, ahead of the product
  logic signed [9:0] exponent;
  logic [7:0]        biased [3];
  logic [2:0]        overflow;
  logic [2:0]        underflow;

  assign exponent = signed'({2'b00, a[30:23]}) + signed'({2'b00, b[30:23]}) - 10'sd127;

  for (genvar offset = 0; offset < 3; offset++) begin : g_exponent
    logic signed [9:0] candidate;

    assign candidate = exponent + 10'(offset);
    assign biased[offset] = candidate[7:0];
    assign overflow[offset] = (candidate >= 10'sd255);
    assign underflow[offset] = (candidate <= 10'sd0);
  end

  logic [47:0]       sum_q;
  logic [47:0]       carry_q;
  logic [7:0]        biased_q [3];
  logic [2:0]        overflow_q;
  logic [2:0]        underflow_q;
  logic              exact_low_q;
  logic              exact_high_q;
  logic              sign_q;
  logic              nan_q;
  logic              infinite_q;
  logic              zero_q;

  always_ff @(posedge clk) begin
    sum_q <= pair[0];
    carry_q <= pair[1];
    biased_q <= biased;
    overflow_q <= overflow;
    underflow_q <= underflow;
    exact_low_q <= (trailing >= 6'd22);
    exact_high_q <= (trailing >= 6'd23);
    sign_q <= a[31] ^ b[31];
    nan_q <= a_nan | b_nan | (a_special & b_zero) | (b_special & a_zero);
    infinite_q <= a_special | b_special;
    zero_q <= a_zero | b_zero;
  end

  // add with rounding constants
  // The low candidate rounds at bit 23 and is right while it stays below 2^47. Once
  // it reaches 2^47 the high candidate, rounded at bit 24, gives the same or the
  // correctly renormalized result.
  logic [48:0] low_rows [3];
  logic [48:0] high_rows [3];
  logic [48:0] low_pair [2];
  logic [48:0] high_pair [2];
  logic [48:0] low_total;
  logic [48:0] high_total;

  assign low_rows = '{{1'b0, sum_q}, {1'b0, carry_q}, 49'h400000};
  assign high_rows = '{{1'b0, sum_q}, {1'b0, carry_q}, 49'h800000};

  tile_csa_level #(
    .WIDTH (49),
    .ROWS  (3)
  ) low_round (
    .rows_in  (low_rows),
    .rows_out (low_pair)
  );

  tile_csa_level #(
    .WIDTH (49),
    .ROWS  (3)
  ) high_round (
    .rows_in  (high_rows),
    .rows_out (high_pair)
  );

  assign low_total = low_pair[0] + low_pair[1];
  assign high_total = high_pair[0] + high_pair[1];

  logic        high;
  logic [22:0] mantissa;
  logic [1:0]  step;

  assign high = low_total[47] | low_total[48];

  always_comb begin
    if (!high) begin
      mantissa = {low_total[45:24], low_total[23] & ~(exact_low_q & ~low_total[22])};
      step = 2'd0;
    end else if (high_total[48]) begin
      mantissa = 23'd0;
      step = 2'd2;
    end else begin
      mantissa = {high_total[46:25], high_total[24] & ~(exact_high_q & ~high_total[23])};
      step = 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (nan_q) begin
      product <= 32'h7FC00000;
    end else if (infinite_q) begin
      product <= {sign_q, 8'hFF, 23'd0};
    end else if (zero_q || underflow_q[step]) begin
      product <= {sign_q, 31'd0};
    end else if (overflow_q[step]) begin
      product <= {sign_q, 8'hFF, 23'd0};
    end else begin
      product <= {sign_q, biased_q[step], mantissa};
    end
  end

endmodule
