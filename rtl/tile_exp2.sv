// exp2 of a distance d <= 0 to BF16, in two stages, from |d| in fixed point with 18
// fraction bits and a sticky bit for the rest. 2^-|d| is 2^-(i+1) times 2^(1-g), for the
// integer part i and the fraction g, and 2^(1-g) comes from a 16-segment table interpolated
// on the next 7 bits of g. Half a BF16 unit is folded into the table, so truncation rounds,
// and the result stays within 0.62 units of 2^d for every real d and is exact at integers.
module tile_exp2 (
  input  logic        clk,
  input  logic [25:0] distance,
  input  logic        sticky,
  input  logic        saturated,
  output logic [15:0] power
);

  // segment base and slope of 2^(1-g) at g = k/16
  // base = round((2^(1-g) - sag/2 + 2^-8) * 2^11), with sag the largest gap between
  // the chord and the curve in the segment; slope = round(chord drop per step * 2^18).
  logic [3:0]  segment;
  logic [6:0]  step;
  logic [12:0] base;
  logic [7:0]  slope;

  assign segment = distance[17:14];
  assign step = distance[13:7];

  always_comb begin
    case (segment)
      4'd0:  begin base = 13'h1008; slope = 8'd174; end
      4'd1:  begin base = 13'h0F5A; slope = 8'd166; end
      4'd2:  begin base = 13'h0EB4; slope = 8'd159; end
      4'd3:  begin base = 13'h0E14; slope = 8'd153; end
      4'd4:  begin base = 13'h0D7C; slope = 8'd146; end
      4'd5:  begin base = 13'h0CEA; slope = 8'd140; end
      4'd6:  begin base = 13'h0C5E; slope = 8'd134; end
      4'd7:  begin base = 13'h0BD8; slope = 8'd128; end
      4'd8:  begin base = 13'h0B58; slope = 8'd123; end
      4'd9:  begin base = 13'h0ADD; slope = 8'd118; end
      4'd10: begin base = 13'h0A68; slope = 8'd113; end
      4'd11: begin base = 13'h09F7; slope = 8'd108; end
      4'd12: begin base = 13'h098B; slope = 8'd103; end
      4'd13: begin base = 13'h0924; slope = 8'd99;  end
      4'd14: begin base = 13'h08C1; slope = 8'd95;  end
      default: begin base = 13'h0862; slope = 8'd91; end
    endcase
  end

  // Above 126 the result is zero. The distance is exact, so 126 with any sticky bit is over.
  localparam logic [25:0] LIMIT = 26'(126 * 2 ** 18);

  logic [12:0] base_q;
  logic [14:0] drop_q;
  logic [7:0]  integer_q;
  logic        zero_q;

  always_ff @(posedge clk) begin
    base_q <= base;
    drop_q <= slope * step;
    integer_q <= distance[25:18];
    zero_q <= saturated | (distance > LIMIT) | ((distance == LIMIT) & sticky);
  end

  // interpolate and truncate to 7 fraction bits
  logic [19:0] value;
  logic [8:0]  rounded;
  logic [7:0]  exponent;

  assign value = {base_q, 7'd0} - {5'd0, drop_q};
  assign rounded = value[19:11];
  assign exponent = rounded[8] ? (8'd127 - integer_q) : (8'd126 - integer_q);

  always_ff @(posedge clk) begin
    if (zero_q) begin
      power <= 16'h0000;
    end else begin
      power <= {1'b0, exponent, rounded[8] ? 7'd0 : rounded[6:0]};
    end
  end

endmodule
