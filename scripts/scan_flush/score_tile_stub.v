// Empty score_tile for the top's scan flush, which shifts only the top's own chains
module score_tile (
  input          core_clk,
  input          rst_n,
  input  [31:0]  score_scale,
  input          key_valid,
  input          key_chunk,
  input  [255:0] key_data,
  input  [7:0]   key_scale,
  input  [15:0]  key_pos,
  input          key_flag,
  input          key_first,
  input          key_last,
  input          qload_valid,
  input  [3:0]   qload_index,
  input  [63:0]  qload_data,
  output         out_valid,
  output         out_stat,
  output [63:0]  out_data,
  input          scan_en,
  input  [1:0]   scan_in,
  output [1:0]   scan_out
);

endmodule
