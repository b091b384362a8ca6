// One level of 3:2 carry-save compression over a set of rows
module tile_csa_level #(
  parameter int WIDTH = 42,
  parameter int ROWS = 32,
  parameter int OUT_ROWS = ROWS - ROWS / 3
) (
  input  logic [WIDTH-1:0] rows_in [ROWS],
  output logic [WIDTH-1:0] rows_out [OUT_ROWS]
);

  localparam int GROUPS = ROWS / 3;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [WIDTH-1:0] a;
    logic [WIDTH-1:0] b;
    logic [WIDTH-1:0] c;
    logic [WIDTH-2:0] majority;

    assign a = rows_in[3 * group];
    assign b = rows_in[3 * group + 1];
    assign c = rows_in[3 * group + 2];
    assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
    assign rows_out[2 * group] = a ^ b ^ c;
    assign rows_out[2 * group + 1] = {majority, 1'b0};
  end

  // rows left over pass to the next level
  for (genvar row = 3 * GROUPS; row < ROWS; row++) begin : g_pass
    assign rows_out[row - GROUPS] = rows_in[row];
  end

endmodule
