// Exact dot product of one 32-element chunk, three pipeline stages.
// Each lane forms a signed significand product and its shift. The shifted products
// are summed exactly in a carry-save tree, and two carry-propagate adders give S and
// S - 1 so that the magnitude of S comes out without a second pass.
module tile_dot
  import attn_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  lane_load,
  input  logic                  tree_load,
  input  logic [CHUNK_BITS-1:0] row_elements,
  input  logic [CHUNK_BITS-1:0] key_elements,
  output logic [40:0]           magnitude,
  output logic                  negative,
  output logic                  nan
);

  localparam int TERM_BITS = 37;
  localparam int SUM_BITS = 42;

  logic       lane_clk;
  logic       tree_clk;
  logic [8:0] lane_product [LANES];
  logic [4:0] lane_shift [LANES];
  logic [LANES-1:0] lane_nan;

  // products
  logic [8:0] product_q [LANES];
  logic [4:0] shift_q [LANES];
  logic       nan_q;

  clock_gate lane_gate (
    .clk       (clk),
    .enable    (lane_load),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tile_lane multiply (
      .row_element (row_elements[8*lane +: 8]),
      .key_element (key_elements[8*lane +: 8]),
      .product     (lane_product[lane]),
      .shift       (lane_shift[lane]),
      .nan         (lane_nan[lane])
    );
  end

  always_ff @(posedge lane_clk) begin
    product_q <= lane_product;
    shift_q <= lane_shift;
    nan_q <= |lane_nan;
  end

  // align into one field
  // Bit 36 of every term is inverted, which turns each 37-bit two's complement term
  // into an unsigned one. The 32 inversions add 2^41 (mod 2^42), undone at the adders.
  logic [SUM_BITS-1:0] terms [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_align
    logic [TERM_BITS-1:0] extended;
    logic [TERM_BITS-1:0] shifted;

    assign extended = {{(TERM_BITS - 9){product_q[lane][8]}}, product_q[lane]};
    assign shifted = extended << shift_q[lane];
    assign terms[lane] = {5'd0, ~shifted[TERM_BITS-1], shifted[TERM_BITS-2:0]};
  end

  // carry-save tree, first part
  logic [SUM_BITS-1:0] partial [3];
  logic [SUM_BITS-1:0] partial_q [3];
  logic                nan_tree_q;

  tile_csa_tree #(
    .WIDTH (SUM_BITS),
    .ROWS  (LANES),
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

  always_ff @(posedge tree_clk) begin
    partial_q <= partial;
    nan_tree_q <= nan_q;
  end

  // carry-save tree, second part
  logic [SUM_BITS-1:0] pair [2];
  logic [SUM_BITS-1:0] minus_one_sum;
  logic [SUM_BITS-1:0] minus_one_carry;
  logic [SUM_BITS-1:0] sum;
  logic [40:0]         sum_minus_one;

  tile_csa_tree #(
    .WIDTH (SUM_BITS),
    .ROWS  (3),
    .STOP  (2)
  ) tree_lower (
    .rows_in  (partial_q),
    .rows_out (pair)
  );

  // S and S - 1, then the magnitude of S
  assign minus_one_sum = ~(pair[0] ^ pair[1]);
  assign minus_one_carry = {(pair[0][SUM_BITS-2:0] | pair[1][SUM_BITS-2:0]), 1'b0};
  assign sum = (pair[0] + pair[1]) ^ {1'b1, {(SUM_BITS - 1){1'b0}}};
  assign sum_minus_one = 41'(minus_one_sum + minus_one_carry);

  always_ff @(posedge clk) begin
    negative <= sum[SUM_BITS-1];
    magnitude <= sum[SUM_BITS-1] ? ~sum_minus_one : sum[40:0];
    nan <= nan_tree_q;
  end

endmodule
