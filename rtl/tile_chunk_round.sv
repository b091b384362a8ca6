// Chunk score: the exact sum rounded to FP32 and scaled by both E8M0 exponents.
// The first stage takes the magnitude of the sum (from S, or from S - 1 when S is
// negative), counts leading zeros and normalizes. The second rounds to nearest even at
// 24 bits and applies the scale, with overflow to infinity and flush to zero.
module tile_chunk_round (
  input  logic        clk,
  input  logic [41:0] total,
  input  logic [40:0] total_minus_one,
  input  logic        nan,
  input  logic [8:0]  scale_sum,
  output logic [31:0] score
);

  // magnitude and leading zeros
  logic        negative;
  logic [40:0] magnitude;
  logic [5:0]  zeros;

  assign negative = total[41];
  assign magnitude = negative ? ~total_minus_one : total[40:0];

  always_comb begin
    zeros = 6'd41;
    for (int bit_index = 0; bit_index <= 40; bit_index++) begin
      if (magnitude[bit_index]) begin
        zeros = 6'(40 - bit_index);
      end
    end
  end

  // normalize
  // The biased exponent of the result is scale_sum - zeros - 105 before rounding:
  // 40 - zeros for the leading one, -254 for the scales, -18 for S, +127 for the bias.
  logic [40:0]       normalized_q;
  logic signed [10:0] exponent_q;
  logic              zero_q;
  logic              negative_q;
  logic              nan_q;

  always_ff @(posedge clk) begin
    normalized_q <= magnitude << zeros;
    exponent_q <= signed'({2'b00, scale_sum}) - signed'({5'd0, zeros}) - 11'sd105;
    zero_q <= (magnitude == 41'd0);
    negative_q <= negative;
    nan_q <= nan;
  end

  // round to nearest even
  logic [23:0]        kept;
  logic               guard;
  logic               sticky;
  logic               round_up;
  logic [24:0]        rounded;
  logic signed [10:0] exponent_up;
  logic               overflow;
  logic               underflow;
  logic [7:0]         biased;

  assign kept = normalized_q[40:17];
  assign guard = normalized_q[16];
  assign sticky = |normalized_q[15:0];
  assign round_up = guard & (sticky | kept[0]);
  assign rounded = {1'b0, kept} + 25'(round_up);
  assign exponent_up = exponent_q + 11'sd1;

  always_comb begin
    if (rounded[24]) begin
      overflow = (exponent_up >= 11'sd255);
      underflow = (exponent_up <= 11'sd0);
      biased = exponent_up[7:0];
    end else begin
      overflow = (exponent_q >= 11'sd255);
      underflow = (exponent_q <= 11'sd0);
      biased = exponent_q[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (nan_q) begin
      score <= 32'h7FC00000;
    end else if (zero_q) begin
      score <= 32'h00000000;
    end else if (overflow) begin
      score <= {negative_q, 8'hFF, 23'd0};
    end else if (underflow) begin
      score <= {negative_q, 31'd0};
    end else begin
      score <= {negative_q, biased, rounded[24] ? 23'd0 : rounded[22:0]};
    end
  end

endmodule
