// Exact dot product of one 32-element chunk, three pipeline stages. At 16 lanes a chunk
// takes two passes on consecutive cycles, lower half first, and the sum follows the
// second pass by the same three stages.
// Each lane forms a significand product, its sign and its shift. A negative product
// enters the carry-save tree inverted, and the count of negative lanes adds the missing
// ones. Two carry-propagate adders then give S and S - 1, from which the magnitude of
// S follows without a second addition.
module tile_dot
  import attn_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic [LANE_PASSES-1:0] lane_load,
  input  logic                   tree_load,
  input  logic [CHUNK_BITS-1:0]  row_elements,
  input  logic [CHUNK_BITS-1:0]  key_elements,
  output logic [41:0]            total,
  output logic [40:0]            total_minus_one,
  output logic                   nan
);

  localparam int TERM_BITS = 37;
  localparam int SUM_BITS = 42;

  // Lanes fed straight from the chunk. At 16 lanes they are in g_two_passes, behind the
  // choice of half.
  localparam int CHUNK_LANES = (LANE_PASSES == 1) ? LANES : 0;

  if (LANES != 32 && LANES != 16) begin : g_lanes_unsupported
    $error("LANES must be 32 or 16");
  end

  logic             lane_clk;
  logic             tree_clk;
  logic [7:0]       lane_product [LANES];
  logic [LANES-1:0] lane_negative;
  logic [4:0]       lane_shift [LANES];
  logic [LANES-1:0] lane_nan;
  logic [5:0]       negative_count;

  // products, shifted by the low two bits of their shift and inverted when negative
  logic [LANES-1:0][10:0] product_q;
  logic [LANES-1:0]       negative_q;
  logic [LANES-1:0][2:0]  shift_q;
  logic [5:0]       negative_count_q;
  logic             nan_q;

  clock_gate lane_gate (
    .clk       (clk),
    .enable    (lane_load[0]),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  for (genvar lane = 0; lane < CHUNK_LANES; lane++) begin : g_lane
    tile_lane multiply (
      .row_element (row_elements[8*lane +: 8]),
      .key_element (key_elements[8*lane +: 8]),
      .product     (lane_product[lane]),
      .negative    (lane_negative[lane]),
      .shift       (lane_shift[lane]),
      .nan         (lane_nan[lane])
    );
  end

  // count of negative lanes
  logic [5:0] negative_bits [LANES];
  logic [5:0] negative_pair [2];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_negative
    assign negative_bits[lane] = {5'd0, lane_negative[lane]};
  end

  tile_csa_tree #(
    .WIDTH (6),
    .ROWS  (LANES),
    .STOP  (2)
  ) count (
    .rows_in  (negative_bits),
    .rows_out (negative_pair)
  );

  assign negative_count = negative_pair[0] + negative_pair[1];

  always_ff @(posedge lane_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      product_q[lane] <= ({3'd0, lane_product[lane]} << lane_shift[lane][1:0]) ^ {11{lane_negative[lane]}};
      shift_q[lane] <= lane_shift[lane][4:2];
    end
    negative_q <= lane_negative;
    negative_count_q <= negative_count;
    nan_q <= |lane_nan;
  end

  // align into one field
  // A negative lane shifts in ones, giving ~(p << k) = -(p << k) - 1 as a 37-bit term. Bit 36 of
  // every term is inverted, which makes it unsigned and adds 2^41 (mod 2^42) over the
  // 32 elements of the chunk, undone at the adders.
  logic [SUM_BITS-1:0] terms [LANES + 1];

  // The product register feeds the shift with no named copy in between, so that
  // synthesis keeps its name on the flops.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_align
    logic [TERM_BITS-1:0] shifted;

    assign shifted = TERM_BITS'({{(TERM_BITS - 11){negative_q[lane]}}, product_q[lane], {28{negative_q[lane]}}}
                                << {shift_q[lane], 2'b00} >> 28);
    assign terms[lane] = {5'd0, ~shifted[TERM_BITS-1], shifted[TERM_BITS-2:0]};
  end

  assign terms[LANES] = {36'd0, negative_count_q};

  // carry-save tree, first part
  // At 16 lanes the tree register also holds the first pass's three rows in rows 3 to 5
  // and its NaN flag in bit 1.
  logic [SUM_BITS-1:0]    partial [3];
  logic [SUM_BITS-1:0]    partial_q [3 * LANE_PASSES];
  logic [LANE_PASSES-1:0] nan_tree_q;

  tile_csa_tree #(
    .WIDTH (SUM_BITS),
    .ROWS  (LANES + 1),
    .STOP  (3)
  ) tree_upper (
    .rows_in  (terms),
    .rows_out (partial)
  );

  clock_gate tree_gate (
    .clk       (clk),
    .enable    (tree_load),
    .scan_en   (scan_en),
    .gated_clk (tree_clk)
  );

  if (LANE_PASSES == 1) begin : g_one_pass
    always_ff @(posedge tree_clk) begin
      partial_q <= partial;
      nan_tree_q <= nan_q;
    end
  end else begin : g_two_passes
    // Lane inputs: the lower half of the chunk, then the upper half. Bit 1 of lane_load
    // marks the second pass.
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      tile_lane multiply (
        .row_element (row_elements[8*(LANES*lane_load[1] + lane) +: 8]),
        .key_element (key_elements[8*(LANES*lane_load[1] + lane) +: 8]),
        .product     (lane_product[lane]),
        .negative    (lane_negative[lane]),
        .shift       (lane_shift[lane]),
        .nan         (lane_nan[lane])
      );
    end

    // The tree register takes the first pass's rows while the second pass is in the
    // lanes, and both are added when the chunk's tree_load follows. tree_gate opens
    // only for the latter, so the register has a gate of its own here.
    logic pass_tree_clk;

    clock_gate pass_tree_gate (
      .clk       (clk),
      .enable    (tree_load || lane_load[1]),
      .scan_en   (scan_en),
      .gated_clk (pass_tree_clk)
    );

    always_ff @(posedge pass_tree_clk) begin
      for (int row = 0; row < 3; row++) begin
        partial_q[row] <= partial[row];
        partial_q[3 + row] <= partial_q[row];
      end
      nan_tree_q <= {nan_tree_q[0], nan_q};
    end
  end

  // carry-save tree, last levels
  logic [SUM_BITS-1:0] pair [2];

  tile_csa_tree #(
    .WIDTH (SUM_BITS),
    .ROWS  (3 * LANE_PASSES),
    .STOP  (2)
  ) tree_lower (
    .rows_in  (partial_q),
    .rows_out (pair)
  );

  logic [SUM_BITS-1:0] minus_one_sum;
  logic [SUM_BITS-1:0] minus_one_carry;
  logic [SUM_BITS-1:0] sum;
  logic [40:0]         sum_minus_one;

  // S, and S - 1 through a 3:2 level with a row of ones
  assign minus_one_sum = ~(pair[0] ^ pair[1]);
  assign minus_one_carry = {(pair[0][SUM_BITS-2:0] | pair[1][SUM_BITS-2:0]), 1'b0};
  assign sum = (pair[0] + pair[1]) ^ {1'b1, {(SUM_BITS - 1){1'b0}}};
  assign sum_minus_one = 41'(minus_one_sum + minus_one_carry);

  if (LANE_PASSES == 1) begin : g_one_sum
    always_ff @(posedge clk) begin
      total <= sum;
      total_minus_one <= sum_minus_one;
      nan <= nan_tree_q;
    end
  end else begin : g_two_sums
    always_ff @(posedge clk) begin
      total <= sum;
      total_minus_one <= sum_minus_one;
      nan <= |nan_tree_q;
    end
  end

endmodule
