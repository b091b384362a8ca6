`timescale 1ns/1ps
// Self-checking testbench of score_tile, run on one tile case file of tests/cases
module score_tile_tb;

  import fp32_check::*;

  // Chunk 0 captured at the tile's input register on edge t gives its P beat on edge
  // t + 16 at 32 lanes and t + 18 at 16 lanes. At 16 lanes every line of the case file is
  // followed by an idle cycle, so chunks come two cycles apart and keys four.
  localparam int LATENCY = (attn_pkg::LANES == 32) ? 16 : 18;
  localparam int LINE_CYCLES = (attn_pkg::LANES == 32) ? 1 : 2;

  localparam int MEMORY_WORDS = 65536;
  localparam int DRAIN_CYCLES = 60;

  real period = 1.0;
  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [31:0] score_scale = '0;
  logic key_valid = 1'b0;
  logic key_chunk = 1'b0;
  logic [255:0] key_data = '0;
  logic [7:0] key_scale = '0;
  logic [15:0] key_pos = '0;
  logic key_flag = 1'b0;
  logic key_first = 1'b0;
  logic key_last = 1'b0;
  logic qload_valid = 1'b0;
  logic [3:0] qload_index = '0;
  logic [63:0] qload_data = '0;
  logic out_valid;
  logic out_stat;
  logic [63:0] out_data;
  logic scan_en = 1'b0;
  logic [1:0] scan_in = '0;
  logic [1:0] scan_out;

  score_tile dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .score_scale (score_scale),
    .key_valid   (key_valid),
    .key_chunk   (key_chunk),
    .key_data    (key_data),
    .key_scale   (key_scale),
    .key_pos     (key_pos),
    .key_flag    (key_flag),
    .key_first   (key_first),
    .key_last    (key_last),
    .qload_valid (qload_valid),
    .qload_index (qload_index),
    .qload_data  (qload_data),
    .out_valid   (out_valid),
    .out_stat    (out_stat),
    .out_data    (out_data[62:0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // The tile's port stops at bit 62; bit 63 of both words is zero (Interface, Score tile ports).
  assign out_data[63] = 1'b0;

  // case data: header, then one input line a cycle, the bounds of each key and the statistics
  logic [511:0] case_words [MEMORY_WORDS];
  int lines_base;
  int lines;
  int keys_base;
  int keys;
  int stats_base;
  int stats;
  bit case_loaded = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 1.0;
    end
    forever begin
      #(period / 2.0);
      core_clk = ~core_clk;
    end
  end

  bit failed = 1'b0;
  longint edge_count = -1;

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL: %s (edge %0d, %0t)", message, edge_count, $time);
    end
    $finish;
  endtask

  logic [31:0] noise = 32'hC0FF_EE01;

  function automatic logic [31:0] next_noise();
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 17);
    noise = noise ^ (noise << 5);
    return noise;
  endfunction

  // expected outputs, by the edge on which the bench samples them
  longint p_due [$];
  int p_key [$];
  longint stat_due [$];
  int stat_index [$];
  int keys_driven = 0;
  int stats_driven = 0;
  int keys_checked = 0;
  int stats_checked = 0;
  logic [31:0] running_sum = '0;
  real largest_weight = 0.0;
  string fault;
  longint finish_edge = -1;
  logic [63:0] held_data;
  bit held_known = 1'b0;
  bit reset_driven = 1'b1;
  longint reset_taken = -1;

  task automatic check_outputs();
    logic [511:0] word;
    logic [15:0] probability;
    logic [15:0] rescale;
    bit expect_p;
    bit expect_stat;

    expect_p = p_due.size() > 0 && p_due[0] == edge_count;
    expect_stat = stat_due.size() > 0 && stat_due[0] == edge_count;
    if (out_valid != expect_p) begin
      fail(expect_p ? $sformatf("no P beat for key %0d, due %0d cycles after its chunk 0", p_key[0], LATENCY)
                    : "out_valid with no P beat due");
    end
    if (out_stat != expect_stat) begin
      fail(expect_stat ? $sformatf("no statistics for block %0d one cycle after its last P beat", stat_index[0])
                       : "out_stat with no statistics due");
    end

    // out_data holds between beats and statistics. The edge that takes a reset may still
    // load the beat or statistics that the reset cancels, so that one sample is let through.
    if (!out_valid && !out_stat && held_known && edge_count != reset_taken && out_data != held_data) begin
      fail($sformatf("out_data changed from %016h to %016h with no beat or statistics", held_data, out_data));
    end
    held_data = out_data;
    held_known = 1'b1;

    if (expect_p) begin
      word = case_words[keys_base + p_key[0]];
      probability = out_data[15:0];
      rescale = out_data[31:16];
      if (probability != word[15:0] && probability != word[31:16]) begin
        fail($sformatf("key %0d: P %04h outside %04h..%04h", p_key[0], probability, word[15:0], word[31:16]));
      end
      if (rescale != word[47:32] && rescale != word[63:48]) begin
        fail($sformatf("key %0d: rescale %04h outside %04h..%04h", p_key[0], rescale, word[47:32], word[63:48]));
      end
      if (out_data[63:32] != 32'd0) begin
        fail($sformatf("key %0d: P beat with %08h in out_data[63:32]", p_key[0], out_data[63:32]));
      end
      fault = softmax_fault(probability, rescale);
      if (fault != "") begin
        fail($sformatf("key %0d: P %04h, rescale %04h: %s", p_key[0], probability, rescale, fault));
      end
      if (word[64]) begin
        running_sum = 32'h0000_0000;
        largest_weight = 0.0;
      end
      running_sum = sum_update(running_sum, rescale, probability);
      largest_weight = weight_update(largest_weight, probability, rescale);
      void'(p_due.pop_front());
      void'(p_key.pop_front());
      keys_checked++;
    end

    if (expect_stat) begin
      word = case_words[stats_base + stat_index[0]];
      if (out_data[31:0] != word[31:0]) begin
        fail($sformatf("block %0d: m %08h, expected %08h", stat_index[0], out_data[31:0], word[31:0]));
      end
      if (out_data[63:32] != running_sum) begin
        fail($sformatf("block %0d: l %08h, expected %08h from the values sent (model's own %08h)", stat_index[0],
                       out_data[63:32], running_sum, word[63:32]));
      end

      // the sum is referred to 2^ceil(m), so the largest key weighs 2^(m - ceil(m))
      if (fp32_finite(out_data[31:0])) begin
        if (!weight_matches(largest_weight, out_data[31:0])) begin
          fail($sformatf("block %0d: largest key weighs %f against 2^ceil(m), m %08h gives %f", stat_index[0],
                         largest_weight, out_data[31:0], reference_weight(out_data[31:0])));
        end
        if (!sum_near(out_data[63:32], word[63:32])) begin
          fail($sformatf("block %0d: l %08h is not within BF16 rounding of the model's %08h", stat_index[0],
                         out_data[63:32], word[63:32]));
        end
      end
      void'(stat_due.pop_front());
      void'(stat_index.pop_front());
      stats_checked++;
    end
  endtask

  // A line is driven after edge edge_number and captured on the next edge. Its idle copy
  // drops the key and the query word and keeps the reset and the scale.
  task automatic drive_line(input longint line, input longint edge_number, input bit idle);
    logic [511:0] word;
    bit key_on;
    bit load_on;

    if (line < lines) begin
      word = case_words[lines_base + int'(line)];
    end else begin
      word = '0;
      word[0] = 1'b1;
      word[71:40] = case_words[lines_base + lines - 1][71:40];
    end
    key_on = word[1] && !idle;
    load_on = word[6] && !idle;

    rst_n <= word[0];
    score_scale <= word[71:40];
    key_valid <= key_on;
    qload_valid <= load_on;

    // inputs are noise whenever their valid is low
    if (key_on) begin
      key_chunk <= word[2];
      key_flag <= word[3];
      key_first <= word[4];
      key_last <= word[5];
      key_scale <= word[23:16];
      key_pos <= word[39:24];
      key_data <= word[391:136];
    end else begin
      key_chunk <= next_noise() % 2;
      key_flag <= next_noise() % 2;
      key_first <= next_noise() % 2;
      key_last <= next_noise() % 2;
      key_scale <= 8'(next_noise());
      key_pos <= 16'(next_noise());
      key_data <= {8{next_noise()}};
    end
    if (load_on) begin
      qload_index <= word[11:8];
      qload_data <= word[135:72];
    end else begin
      qload_index <= 4'(next_noise());
      qload_data <= {next_noise(), next_noise()};
    end

    if (!word[0] && !reset_driven) begin
      reset_taken = edge_number + 2;
    end
    reset_driven = !word[0];

    if (!word[0]) begin
      // outputs are low from the second edge after a reset line
      while (p_due.size() > 0 && p_due[$] >= edge_number + 2) begin
        void'(p_due.pop_back());
        void'(p_key.pop_back());
      end
      while (stat_due.size() > 0 && stat_due[$] >= edge_number + 2) begin
        void'(stat_due.pop_back());
        void'(stat_index.pop_back());
      end
    end else if (key_on && !word[2]) begin
      p_due.push_back(edge_number + LATENCY + 2);
      p_key.push_back(keys_driven);
      keys_driven++;
      if (word[5]) begin
        stat_due.push_back(edge_number + LATENCY + 3);
        stat_index.push_back(stats_driven);
        stats_driven++;
      end
    end
  endtask

  always @(posedge core_clk) begin
    if (case_loaded) begin
      edge_count++;
      if (edge_count >= 3) begin
        check_outputs();
      end
      drive_line(edge_count / LINE_CYCLES, edge_count, edge_count % LINE_CYCLES != 0);

      if (edge_count >= LINE_CYCLES * lines && p_due.size() == 0 && stat_due.size() == 0 && finish_edge < 0) begin
        finish_edge = edge_count + DRAIN_CYCLES;
      end
      if (edge_count == finish_edge) begin
        if (keys_driven != keys || stats_driven != stats) begin
          fail($sformatf("case file: %0d keys and %0d statistics driven, %0d and %0d listed", keys_driven,
                         stats_driven, keys, stats));
        end
        $display("bench: %0d P beats and %0d statistics checked in %0d cycles", keys_checked, stats_checked,
                 edge_count);
        $display("BENCH PASS");
        $finish;
      end
      if (edge_count > LINE_CYCLES * lines + 10 * DRAIN_CYCLES) begin
        fail("watchdog");
      end
    end
  end

  initial begin : load
    string test;
    string path;
    int file;

    if (!$value$plusargs("test=%s", test)) begin
      test = "stream";
    end
    path = $sformatf("tests/cases/tile_%s.hex", test);
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("case file %s not found", path));
    end
    $fclose(file);
    for (int index = 0; index < MEMORY_WORDS; index++) begin
      case_words[index] = '0;
    end
    $readmemh(path, case_words);
    if (case_words[0][31:0] != 32'h5449_4C45) begin
      fail($sformatf("case file %s unreadable", path));
    end
    if (self_test("tests/cases/fp32_vectors.hex") != 0) begin
      fail("FP32 arithmetic of the bench disagrees with the model");
    end
    lines_base = int'(case_words[1][31:0]);
    lines = int'(case_words[1][63:32]);
    keys_base = int'(case_words[2][31:0]);
    keys = int'(case_words[2][63:32]);
    stats_base = int'(case_words[3][31:0]);
    stats = int'(case_words[3][63:32]);
    case_loaded = 1'b1;
  end

endmodule
