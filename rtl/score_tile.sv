// Score tile: one query row against the broadcast key stream, with online softmax.
// Each key arrives as two 32-element chunks. A chunk's dot product is formed exactly,
// rounded to FP32 and scaled, the two chunk scores are added and multiplied by the
// softmax scale, and the result t updates the row's running max and gives P and the
// rescale factor. The tile's latency from chunk 0 at the input register to its P beat
// at the output register is TILE_LATENCY cycles, and statistics follow a cycle later.
module score_tile
  import attn_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic [31:0]  score_scale,
  input  logic         key_valid,
  input  logic         key_chunk,
  input  logic [255:0] key_data,
  input  logic [7:0]   key_scale,
  input  logic [15:0]  key_pos,
  input  logic         key_flag,
  input  logic         key_first,
  input  logic         key_last,
  input  logic         qload_valid,
  input  logic [3:0]   qload_index,
  input  logic [63:0]  qload_data,
  output logic         out_valid,
  output logic         out_stat,
  output logic [62:0]  out_data,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  // Scan chains are stitched after synthesis.
  assign scan_out = 2'b00;

  // input registers
  // At 16 lanes a chunk stays in the input register for two cycles and passes through
  // the lanes twice. Bit 0 of valid_in is set in both cycles and bit 1 in the second,
  // with which the chunk's control enters the chunk pipeline.
  logic                   input_clk;
  logic [LANE_PASSES-1:0] valid_in;
  logic                   chunk_in;
  logic [255:0]           data_in;
  logic [7:0]             scale_in;
  logic [15:0]            position_in;
  logic                   flag_in;
  logic                   first_in;
  logic                   last_in;
  logic [31:0]            score_scale_in;

  clock_gate input_gate (
    .clk       (core_clk),
    .enable    (key_valid),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  if (LANE_PASSES == 1) begin : g_one_pass
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        valid_in <= 1'b0;
      end else begin
        valid_in <= key_valid;
      end
    end
  end else begin : g_two_passes
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        valid_in <= '0;
      end else begin
        valid_in[0] <= key_valid || (valid_in[0] && !valid_in[1]);
        valid_in[1] <= valid_in[0] && !valid_in[1];
      end
    end
  end

  always_ff @(posedge input_clk) begin
    chunk_in <= key_chunk;
    data_in <= key_data;
    scale_in <= key_scale;
    position_in <= key_pos;
    flag_in <= key_flag;
    first_in <= key_first;
    last_in <= key_last;
  end

  always_ff @(posedge core_clk) begin
    score_scale_in <= score_scale;
  end

  // query row
  // The swap is decoded at the pins so that the new row is active for the first chunk.
  logic [511:0] row_elements;
  logic [7:0]   row_scale_low;
  logic [7:0]   row_scale_high;
  logic [15:0]  row_position;
  logic [15:0]  row_document_start;
  logic         row_valid;

  tile_row_store row (
    .clk            (core_clk),
    .scan_en        (scan_en),
    .load_valid     (qload_valid),
    .load_index     (qload_index),
    .load_data      (qload_data),
    .swap           (key_valid & ~key_chunk & key_first),
    .elements       (row_elements),
    .scale_low      (row_scale_low),
    .scale_high     (row_scale_high),
    .position       (row_position),
    .document_start (row_document_start),
    .row_valid      (row_valid)
  );

  // mask and scales of the chunk
  logic [7:0] row_scale;
  logic       visible;

  assign row_scale = chunk_in ? row_scale_high : row_scale_low;
  assign visible = row_valid & flag_in & (row_document_start <= position_in) & (position_in <= row_position);

  // chunk control, from the input register to the chunk score
  localparam int CHUNK_STAGES = 5;

  logic       chunk_valid [CHUNK_STAGES];
  logic       chunk_odd [CHUNK_STAGES];
  logic       chunk_first [CHUNK_STAGES];
  logic       chunk_last [CHUNK_STAGES];
  logic       chunk_masked [CHUNK_STAGES];
  logic       chunk_scale_nan [CHUNK_STAGES];
  logic [8:0] chunk_scale_sum [CHUNK_STAGES];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      chunk_valid <= '{default: 1'b0};
    end else begin
      chunk_valid[0] <= valid_in[LANE_PASSES-1];
      for (int stage = 1; stage < CHUNK_STAGES; stage++) begin
        chunk_valid[stage] <= chunk_valid[stage-1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    chunk_odd[0] <= chunk_in;
    chunk_first[0] <= first_in;
    chunk_last[0] <= last_in;
    chunk_masked[0] <= ~visible;
    chunk_scale_nan[0] <= (row_scale == 8'hFF) | (scale_in == 8'hFF);
    chunk_scale_sum[0] <= {1'b0, row_scale} + {1'b0, scale_in};
    for (int stage = 1; stage < CHUNK_STAGES; stage++) begin
      chunk_odd[stage] <= chunk_odd[stage-1];
      chunk_first[stage] <= chunk_first[stage-1];
      chunk_last[stage] <= chunk_last[stage-1];
      chunk_masked[stage] <= chunk_masked[stage-1];
      chunk_scale_nan[stage] <= chunk_scale_nan[stage-1];
      chunk_scale_sum[stage] <= chunk_scale_sum[stage-1];
    end
  end

  // chunk select
  // The select of the chunk's row elements has a copy for each 32 of its 256 bits.
  // One flop for all of them was the tile's worst setup path (chunk_in to
  // dot.product_q).
  localparam int SELECT_COPIES = 8;

  logic [255:0] chunk_elements;

  for (genvar copy = 0; copy < SELECT_COPIES; copy++) begin : g_chunk_select
    logic select;

    (* keep *)
    always_ff @(posedge input_clk) begin
      select <= key_chunk;
    end

    assign chunk_elements[32*copy +: 32] = select ? row_elements[256 + 32*copy +: 32] : row_elements[32*copy +: 32];
  end

  // chunk dot product and chunk score
  logic [41:0] total;
  logic [40:0] total_minus_one;
  logic        element_nan;
  logic [31:0] chunk_score;

  tile_dot dot (
    .clk             (core_clk),
    .scan_en         (scan_en),
    .lane_load       (valid_in),
    .tree_load       (chunk_valid[0]),
    .row_elements    (chunk_elements),
    .key_elements    (data_in),
    .total           (total),
    .total_minus_one (total_minus_one),
    .nan             (element_nan)
  );

  tile_chunk_round chunk_round (
    .clk             (core_clk),
    .total           (total),
    .total_minus_one (total_minus_one),
    .nan             (element_nan | chunk_scale_nan[2]),
    .scale_sum       (chunk_scale_sum[2]),
    .score           (chunk_score)
  );

  // pair the chunks of a key
  logic [31:0] held_score;
  logic        key_ready;

  always_ff @(posedge core_clk) begin
    if (chunk_valid[4] & ~chunk_odd[4]) begin
      held_score <= chunk_score;
    end
  end

  assign key_ready = chunk_valid[4] & chunk_odd[4];

  // key control, from the chunk sum to the P beat
  // Stage 4 meets the score t at the running max, stage 8 holds P and the rescale
  // factor, one cycle ahead of the output register.
  localparam int KEY_STAGES = 9;

  logic key_valid_pipe [KEY_STAGES];
  logic key_first_pipe [KEY_STAGES];
  logic key_last_pipe [KEY_STAGES];
  logic key_masked_pipe [5];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      key_valid_pipe <= '{default: 1'b0};
    end else begin
      key_valid_pipe[0] <= key_ready;
      for (int stage = 1; stage < KEY_STAGES; stage++) begin
        key_valid_pipe[stage] <= key_valid_pipe[stage-1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    key_first_pipe[0] <= chunk_first[4];
    key_last_pipe[0] <= chunk_last[4];
    key_masked_pipe[0] <= chunk_masked[4];
    for (int stage = 1; stage < KEY_STAGES; stage++) begin
      key_first_pipe[stage] <= key_first_pipe[stage-1];
      key_last_pipe[stage] <= key_last_pipe[stage-1];
    end
    for (int stage = 1; stage < 5; stage++) begin
      key_masked_pipe[stage] <= key_masked_pipe[stage-1];
    end
  end

  // key score: chunk sum, then softmax scale
  logic [31:0] chunk_total;
  logic [31:0] score;

  tile_fp_add combine (
    .clk (core_clk),
    .a   (held_score),
    .b   (chunk_score),
    .sum (chunk_total)
  );

  tile_fp_mul scale (
    .clk     (core_clk),
    .a       (chunk_total),
    .b       (score_scale_in),
    .product (score)
  );

  // running max, exponent reference and distance
  logic        update_visible;
  logic        update_poison;
  logic [7:0]  rescale_exponent;
  logic [31:0] row_max;
  logic        row_nan;
  logic [25:0] distance;
  logic        distance_sticky;
  logic        distance_saturated;

  tile_softmax softmax (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .key_valid          (key_valid_pipe[4]),
    .key_first          (key_first_pipe[4]),
    .key_masked         (key_masked_pipe[4]),
    .score              (score),
    .update_visible     (update_visible),
    .update_poison      (update_poison),
    .rescale_exponent   (rescale_exponent),
    .row_max            (row_max),
    .row_nan            (row_nan),
    .distance           (distance),
    .distance_sticky    (distance_sticky),
    .distance_saturated (distance_saturated)
  );

  // exp2, with the outcome of the key alongside
  logic [15:0]      power;
  logic [1:0]       visible_step;
  logic [1:0]       poison_step;
  logic [1:0][7:0]  rescale_step;
  logic [2:0][31:0] max_step;
  logic [2:0]       nan_step;

  tile_exp2 exp2 (
    .clk       (core_clk),
    .distance  (distance),
    .sticky    (distance_sticky),
    .saturated (distance_saturated),
    .power     (power)
  );

  always_ff @(posedge core_clk) begin
    visible_step <= {visible_step[0], update_visible};
    poison_step <= {poison_step[0], update_poison};
    rescale_step <= {rescale_step[0], rescale_exponent};
    max_step <= {max_step[1:0], row_max};
    nan_step <= {nan_step[1:0], row_nan};
  end

  // P and rescale factor
  logic [15:0] p_value;
  logic [15:0] rescale;

  always_comb begin
    if (!visible_step[1]) begin
      p_value = BF16_ZERO;
      rescale = BF16_ONE;
    end else if (poison_step[1]) begin
      p_value = BF16_NAN;
      rescale = BF16_NAN;
    end else begin
      p_value = power;
      rescale = {1'b0, rescale_step[1], 7'd0};
    end
  end

  // running sum, from the values sent
  logic [31:0] next_sum;
  logic        stat_pending;

  tile_sum sum (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .key_valid        (key_valid_pipe[8]),
    .key_first        (key_first_pipe[8]),
    .power            (p_value[14:0]),
    .rescale_exponent (rescale[14:7]),
    .next_sum         (next_sum)
  );

  // output register: P beats, then statistics a cycle after a block's last key
  // Bit 63 of both words is zero, since P beats leave it clear and the running sum is
  // never negative, so the tile leaves it off its port and the top adds it.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_stat <= 1'b0;
      stat_pending <= 1'b0;
    end else begin
      out_valid <= key_valid_pipe[8];
      stat_pending <= key_valid_pipe[8] & key_last_pipe[8];
      out_stat <= stat_pending;
    end
  end

  always_ff @(posedge core_clk) begin
    if (stat_pending) begin
      out_data <= nan_step[2] ? {FP32_NAN[30:0], FP32_NAN} : {next_sum[30:0], max_step[2]};
    end else if (key_valid_pipe[8]) begin
      out_data <= {31'd0, rescale, p_value};
    end
  end

endmodule
