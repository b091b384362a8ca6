// Carry-save reduction of ROWS rows down to at most STOP rows, by 3:2 levels
module tile_csa_tree #(
  parameter int WIDTH = 42,
  parameter int ROWS = 32,
  parameter int STOP = 2,
  parameter int OUT_ROWS = (ROWS <= STOP) ? ROWS : STOP
) (
  input  logic [WIDTH-1:0] rows_in [ROWS],
  output logic [WIDTH-1:0] rows_out [OUT_ROWS]
);

  if (ROWS <= STOP) begin : g_done
    assign rows_out = rows_in;
  end else begin : g_level
    localparam int NEXT_ROWS = ROWS - ROWS / 3;

    logic [WIDTH-1:0] next_rows [NEXT_ROWS];

    tile_csa_level #(
      .WIDTH (WIDTH),
      .ROWS  (ROWS)
    ) level (
      .rows_in  (rows_in),
      .rows_out (next_rows)
    );

    tile_csa_tree #(
      .WIDTH (WIDTH),
      .ROWS  (NEXT_ROWS),
      .STOP  (STOP)
    ) rest (
      .rows_in  (next_rows),
      .rows_out (rows_out)
    );
  end

endmodule
