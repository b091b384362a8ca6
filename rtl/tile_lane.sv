// One multiply lane: E4M3 times E4M3 as a significand product, its sign and its shift
module tile_lane (
  input  logic [7:0] row_element,
  input  logic [7:0] key_element,
  output logic [7:0] product,
  output logic       negative,
  output logic [4:0] shift,
  output logic       nan
);

  logic [3:0] row_significand;
  logic [3:0] key_significand;
  logic [3:0] row_exponent;
  logic [3:0] key_exponent;

  // decode
  assign row_significand = {row_element[6:3] != 4'd0, row_element[2:0]};
  assign key_significand = {key_element[6:3] != 4'd0, key_element[2:0]};
  assign row_exponent = (row_element[6:3] == 4'd0) ? 4'd1 : row_element[6:3];
  assign key_exponent = (key_element[6:3] == 4'd0) ? 4'd1 : key_element[6:3];
  assign nan = (row_element[6:0] == 7'h7F) || (key_element[6:0] == 7'h7F);

  // significand product, sign and exponent sum
  assign product = row_significand * key_significand;
  assign negative = row_element[7] ^ key_element[7];
  assign shift = {1'b0, row_exponent} + {1'b0, key_exponent} - 5'd2;

endmodule
