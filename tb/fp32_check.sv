// FP32 multiply and add of the score datapath, for the benches' running-sum checks
package fp32_check;

  localparam logic [31:0] FP32_NAN = 32'h7FC0_0000;
  localparam logic [31:0] FP32_INFINITY = 32'h7F80_0000;
  localparam logic [15:0] BF16_NAN = 16'h7FC0;
  localparam logic [15:0] BF16_ONE = 16'h3F80;

  // add operands further apart than this leave only a sticky bit of the smaller one
  localparam int ALIGN_LIMIT = 100;

  typedef enum logic [1:0] {
    KIND_ZERO,
    KIND_NUMBER,
    KIND_INFINITY,
    KIND_NAN
  } kind_t;

  typedef struct packed {
    kind_t kind;
    logic sign;
    logic [23:0] significand;
    int exponent;
  } operand_t;

  // value = significand * 2^exponent, subnormal inputs read as zero
  function automatic operand_t decode(input logic [31:0] bits);
    operand_t value;
    value.sign = bits[31];
    value.significand = {1'b1, bits[22:0]};
    value.exponent = int'(bits[30:23]) - 150;
    if (bits[30:23] == 8'hFF) begin
      value.kind = (bits[22:0] != 0) ? KIND_NAN : KIND_INFINITY;
    end else if (bits[30:23] == 8'h00) begin
      value.kind = KIND_ZERO;
    end else begin
      value.kind = KIND_NUMBER;
    end
    return value;
  endfunction

  function automatic int leading_one(input logic [127:0] value);
    int position;
    int step;
    position = 0;
    step = 64;
    while (step > 0) begin
      if ((value >> (position + step)) != 0) begin
        position = position + step;
      end
      step = step / 2;
    end
    return position;
  endfunction

  // Rounds sign * magnitude * 2^exponent to nearest even at 24 bits. Flush and
  // overflow are decided on the rounded magnitude.
  function automatic logic [31:0] round_fp32(input logic sign, input logic [127:0] magnitude,
                                             input int exponent);
    logic [127:0] kept;
    logic [127:0] rest;
    logic [127:0] half;
    int shift;
    int biased;

    if (magnitude == 0) begin
      return {sign, 31'b0};
    end
    shift = leading_one(magnitude) + 1 - 24;
    if (shift > 0) begin
      kept = magnitude >> shift;
      rest = magnitude & ((128'd1 << shift) - 128'd1);
      half = 128'd1 << (shift - 1);
      if (rest > half || (rest == half && kept[0])) begin
        kept = kept + 128'd1;
      end
      if (kept == (128'd1 << 24)) begin
        kept = kept >> 1;
        shift = shift + 1;
      end
    end else begin
      kept = magnitude << (-shift);
    end

    biased = exponent + shift + 150;
    if (biased < 1) begin
      return {sign, 31'b0};
    end
    if (biased >= 255) begin
      return {sign, 8'hFF, 23'b0};
    end
    return {sign, biased[7:0], kept[22:0]};
  endfunction

  function automatic logic [31:0] fp32_mul(input logic [31:0] a, input logic [31:0] b);
    operand_t left;
    operand_t right;
    logic sign;
    logic [127:0] product;

    left = decode(a);
    right = decode(b);
    sign = left.sign ^ right.sign;
    if (left.kind == KIND_NAN || right.kind == KIND_NAN) begin
      return FP32_NAN;
    end
    if (left.kind == KIND_INFINITY || right.kind == KIND_INFINITY) begin
      if (left.kind == KIND_ZERO || right.kind == KIND_ZERO) begin
        return FP32_NAN;
      end
      return {sign, FP32_INFINITY[30:0]};
    end
    if (left.kind == KIND_ZERO || right.kind == KIND_ZERO) begin
      return {sign, 31'b0};
    end
    product = 128'(left.significand) * 128'(right.significand);
    return round_fp32(sign, product, left.exponent + right.exponent);
  endfunction

  function automatic logic [31:0] fp32_add(input logic [31:0] a, input logic [31:0] b);
    operand_t major;
    operand_t minor;
    logic [127:0] major_part;
    logic [127:0] minor_part;
    int distance;

    major = decode(a);
    minor = decode(b);
    if (major.kind == KIND_NAN || minor.kind == KIND_NAN) begin
      return FP32_NAN;
    end
    if (major.kind == KIND_INFINITY && minor.kind == KIND_INFINITY) begin
      return (major.sign != minor.sign) ? FP32_NAN : {major.sign, FP32_INFINITY[30:0]};
    end
    if (major.kind == KIND_INFINITY) begin
      return {major.sign, FP32_INFINITY[30:0]};
    end
    if (minor.kind == KIND_INFINITY) begin
      return {minor.sign, FP32_INFINITY[30:0]};
    end
    if (major.kind == KIND_ZERO && minor.kind == KIND_ZERO) begin
      return {major.sign & minor.sign, 31'b0};
    end
    if (major.kind == KIND_ZERO) begin
      return b;
    end
    if (minor.kind == KIND_ZERO) begin
      return a;
    end

    // align on the smaller exponent
    if (minor.exponent > major.exponent) begin
      {major, minor} = {minor, major};
    end
    distance = major.exponent - minor.exponent;
    if (distance > ALIGN_LIMIT) begin
      major_part = 128'(major.significand) << ALIGN_LIMIT;
      minor_part = 128'd1;
    end else begin
      major_part = 128'(major.significand) << distance;
      minor_part = 128'(minor.significand);
    end

    if (major.sign == minor.sign) begin
      return round_fp32(major.sign, major_part + minor_part, major.exponent - ((distance > ALIGN_LIMIT) ?
                        ALIGN_LIMIT : distance));
    end
    if (major_part == minor_part) begin
      return 32'h0000_0000;
    end
    if (major_part > minor_part) begin
      return round_fp32(major.sign, major_part - minor_part, major.exponent - ((distance > ALIGN_LIMIT) ?
                        ALIGN_LIMIT : distance));
    end
    return round_fp32(minor.sign, minor_part - major_part, major.exponent - ((distance > ALIGN_LIMIT) ?
                      ALIGN_LIMIT : distance));
  endfunction

  // one step of the running sum, l x r + P, with r and P as sent in BF16
  function automatic logic [31:0] sum_update(input logic [31:0] sum, input logic [15:0] rescale,
                                             input logic [15:0] probability);
    return fp32_add(fp32_mul(sum, {rescale, 16'h0000}), {probability, 16'h0000});
  endfunction

  // a sent BF16 value against its bounds (lo, and hi = lo + step with step 0 or 1)
  function automatic logic in_bounds(input logic [15:0] value, input logic [15:0] low, input logic step);
    return value == low || (step && value == low + 16'd1);
  endfunction

  // finite values as reals, subnormals read as zero
  function automatic real fp32_real(input logic [31:0] bits);
    logic [10:0] exponent;
    if (bits[30:23] == 8'h00) begin
      return 0.0;
    end
    exponent = 11'(bits[30:23]) + 11'd896;
    return $bitstoreal({bits[31], exponent, bits[22:0], 29'b0});
  endfunction

  function automatic real bf16_real(input logic [15:0] bits);
    return fp32_real({bits, 16'h0000});
  endfunction

  function automatic bit fp32_finite(input logic [31:0] bits);
    return bits[30:23] != 8'hFF;
  endfunction

  // P and the rescale factor of one key under the exponent reference c = ceil(m):
  // P never exceeds 1.0, r is +0 or an exact power of two up to 1.0, and a NaN in
  // either comes with a NaN in the other. Returns an empty string when they obey it.
  function automatic string softmax_fault(input logic [15:0] probability, input logic [15:0] rescale);
    bit probability_nan;
    bit rescale_nan;
    probability_nan = probability == BF16_NAN;
    rescale_nan = rescale == BF16_NAN;
    if (probability_nan != rescale_nan) begin
      return "NaN in only one of P and r";
    end
    if (probability_nan) begin
      return "";
    end
    if (probability[15] || probability > BF16_ONE) begin
      return "P outside +0..1.0";
    end
    if (rescale != 16'h0000 && (rescale[15] || rescale[6:0] != 0 || rescale[14:7] == 0 || rescale > BF16_ONE)) begin
      return "r neither +0 nor a power of two up to 1.0";
    end
    return "";
  endfunction

  // Weight of a row's largest key against 2^ceil(m), from the P and r values sent: each key's
  // weight is multiplied by every later rescale factor. It is a faithful BF16 value of 2^(m -
  // ceil(m)), within one BF16 step of 0.5 to 1.0.
  function automatic real weight_update(input real weight, input logic [15:0] probability,
                                        input logic [15:0] rescale);
    real scaled;
    scaled = weight * bf16_real(rescale);
    return (bf16_real(probability) > scaled) ? bf16_real(probability) : scaled;
  endfunction

  function automatic real reference_weight(input logic [31:0] max_bits);
    real max_value;
    max_value = fp32_real(max_bits);
    return $pow(2.0, max_value - $ceil(max_value));
  endfunction

  function automatic bit weight_matches(input real weight, input logic [31:0] max_bits);
    real difference;
    difference = weight - reference_weight(max_bits);
    return difference <= 0.00390625 && difference >= -0.00390625;
  endfunction

  // The sum from the values sent against the model's sum from its nearest values. With r exact,
  // they differ by at most one BF16 step of each P and the FP32 rounding of the adds.
  function automatic bit sum_near(input logic [31:0] sum, input logic [31:0] model_sum);
    real difference;
    real limit;
    difference = fp32_real(sum) - fp32_real(model_sum);
    limit = fp32_real(model_sum) * (0.0078125 + 0.0009765625);
    return difference <= limit && difference >= -limit;
  endfunction

  // self-test against the reference model's vectors; returns the number of mismatches
  logic [127:0] vectors [16384];

  function automatic int self_test(input string path);
    int count;
    int errors;
    logic [31:0] result;
    logic [127:0] vector;

    for (int index = 0; index < 16384; index++) begin
      vectors[index] = '0;
    end
    $readmemh(path, vectors);
    count = int'(vectors[0]);
    errors = 0;
    if (count == 0 || count > 16383) begin
      $display("BENCH FAIL: no FP32 vectors in %s", path);
      return 1;
    end
    for (int index = 1; index <= count; index++) begin
      vector = vectors[index];
      case (vector[97:96])
        2'd0: result = fp32_mul(vector[95:64], vector[63:32]);
        2'd1: result = fp32_add(vector[95:64], vector[63:32]);
        default: result = sum_update(vector[95:64], vector[63:48], vector[47:32]);
      endcase
      if (result != vector[31:0]) begin
        if (errors < 5) begin
          $display("BENCH FAIL: FP32 self-test op %0d on %08h %08h gives %08h, model %08h", vector[97:96],
                   vector[95:64], vector[63:32], result, vector[31:0]);
        end
        errors++;
      end
    end
    return errors;
  endfunction

endpackage
