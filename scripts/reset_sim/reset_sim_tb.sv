`timescale 1ns/1ps
// Four-state reset simulation of attn_engine: no control output may be unknown once a reset ends
module reset_sim_tb;

  localparam int RESET_CYCLES = 16;
  localparam int WATCHDOG_CYCLES = 6000;
  localparam int IDLE_CYCLES = 64;

  // one document of 16 tokens, two query blocks, one key block
  localparam int SEQ_LEN = 16;
  localparam int QBLOCK_LAST = 1;
  localparam int EXPECTED_BEATS = 24;
  localparam int EXPECTED_STATS = 16;
  localparam logic [31:0] ENGINE_ID = 32'h4154_4E01;

  localparam int KIND_KEY = 0;
  localparam int KIND_QUERY = 1;
  localparam int KIND_TABLE = 2;

  // clocks and resets
  reg core_clk = 1'b0;
  reg ring_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg ring_rst_n = 1'b0;

  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.3;
    forever #2.0 ring_clk = ~ring_clk;
  end

  // idle inputs
  reg          fill_tvalid = 1'b0;
  reg  [511:0] fill_tdata = 512'b0;
  reg  [63:0]  fill_tuser = 64'b0;
  reg          fill_tlast = 1'b0;
  reg          fill_req_ready = 1'b1;
  reg          desc_valid = 1'b0;
  reg  [63:0]  desc_data = 64'b0;
  reg          ring_in_valid = 1'b0;
  reg  [31:0]  ring_in_data = 32'b0;
  reg          stat_ready = 1'b1;

  wire         fill_tready;
  wire         fill_req_valid;
  wire [1:0]   fill_req_kind;
  wire [15:0]  fill_req_index;
  wire [1:0]   fill_req_seq;
  wire         desc_ready;
  wire         ring_out_valid;
  wire [31:0]  ring_out_data;
  wire         p_valid;
  wire [255:0] p_data;
  wire         p_tag_valid;
  wire [12:0]  p_tag_query_block;
  wire [15:0]  p_tag_key_start;
  wire [7:0]   p_tag_key_count;
  wire         p_tag_first;
  wire         p_tag_last;
  wire         stat_valid;
  wire [63:0]  stat_data;
  wire [23:0]  scan_out;

  attn_engine dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .fill_tvalid    (fill_tvalid),
    .fill_tready    (fill_tready),
    .fill_tdata     (fill_tdata),
    .fill_tuser     (fill_tuser),
    .fill_tlast     (fill_tlast),
    .fill_req_valid (fill_req_valid),
    .fill_req_ready (fill_req_ready),
    .fill_req_kind  (fill_req_kind),
    .fill_req_index (fill_req_index),
    .fill_req_seq   (fill_req_seq),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .p_valid        (p_valid),
    .p_data         (p_data),
    .p_tag_valid       (p_tag_valid),
    .p_tag_query_block (p_tag_query_block),
    .p_tag_key_start   (p_tag_key_start),
    .p_tag_key_count   (p_tag_key_count),
    .p_tag_first       (p_tag_first),
    .p_tag_last        (p_tag_last),
    .stat_valid     (stat_valid),
    .stat_ready     (stat_ready),
    .stat_data      (stat_data),
    .scan_en        (1'b0),
    .scan_in        (24'b0),
    .scan_out       (scan_out)
  );

  // control outputs, core side
  localparam int CORE_OUTPUTS = 9;
  wire [CORE_OUTPUTS-1:0] core_unknown;
  reg  [8*16-1:0] core_name [CORE_OUTPUTS];

  // $isunknown misreports on known vectors in Icarus, so the reduction XOR is used.
  assign core_unknown[0] = (^fill_tready) === 1'bx;
  assign core_unknown[1] = (^fill_req_valid) === 1'bx;
  assign core_unknown[2] = (^fill_req_kind) === 1'bx;
  assign core_unknown[3] = (^fill_req_index) === 1'bx;
  assign core_unknown[4] = (^desc_ready) === 1'bx;
  assign core_unknown[5] = (^p_valid) === 1'bx;
  assign core_unknown[6] = (^stat_valid) === 1'bx;
  assign core_unknown[7] = (^p_tag_valid) === 1'bx;
  assign core_unknown[8] = (^fill_req_seq) === 1'bx;

  initial begin
    core_name[0] = "fill_tready";
    core_name[1] = "fill_req_valid";
    core_name[2] = "fill_req_kind";
    core_name[3] = "fill_req_index";
    core_name[4] = "desc_ready";
    core_name[5] = "p_valid";
    core_name[6] = "stat_valid";
    core_name[7] = "p_tag_valid";
    core_name[8] = "fill_req_seq";
  end

  // unknown control outputs, with the first cycle of each after the synchronized release
  integer core_cycle = 0;
  integer ring_cycle = 0;
  integer first_unknown [CORE_OUTPUTS + 1];
  integer unknown_count = 0;
  integer index;

  initial begin
    for (index = 0; index <= CORE_OUTPUTS; index = index + 1) begin
      first_unknown[index] = -1;
    end
  end

  // Outputs are judged in the middle of each cycle, from the first one after the release.
  always @(negedge core_clk) begin
    if (dut.core_rst_sync_n === 1'b1) begin
      core_cycle = core_cycle + 1;
      for (index = 0; index < CORE_OUTPUTS; index = index + 1) begin
        if (core_unknown[index] && first_unknown[index] < 0) begin
          first_unknown[index] = core_cycle;
          unknown_count = unknown_count + 1;
          $display("reset-sim: %0s unknown in core cycle %0d after release", core_name[index], core_cycle);
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if (dut.ring_rst_sync_n === 1'b1) begin
      ring_cycle = ring_cycle + 1;
      if ((^ring_out_valid) === 1'bx && first_unknown[CORE_OUTPUTS] < 0) begin
        first_unknown[CORE_OUTPUTS] = ring_cycle;
        unknown_count = unknown_count + 1;
        $display("reset-sim: ring_out_valid unknown in ring cycle %0d after release", ring_cycle);
      end
    end
  end

  // element bytes with exponent field below 15, so never NaN
  reg [31:0] random_state = 32'h5A17_C3E9;

  function [511:0] random_elements;
    input dummy;
    integer word;
    begin
      for (word = 0; word < 16; word = word + 1) begin
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        random_elements[32 * word +: 32] = random_state & 32'hB7B7_B7B7;
      end
    end
  endfunction

  // one descriptor from the release of the reset pin, and a fetcher with up to eight
  // requests outstanding
  reg          desc_taken = 1'b0;
  reg  [1:0]   request_kind [8];
  reg  [15:0]  request_index [8];
  integer      request_write = 0;
  integer      request_read = 0;
  reg          serving = 1'b0;
  reg  [1:0]   serve_kind;
  reg  [15:0]  serve_index;
  integer      serve_beat;
  integer      serve_beats;
  integer      entry;
  integer      beats = 0;
  integer      stats = 0;

  always @(posedge core_clk) begin
    if (p_valid === 1'b1) begin
      beats = beats + 1;
    end
    if (stat_valid === 1'b1 && stat_ready) begin
      stats = stats + 1;
    end

    if (desc_valid && desc_ready === 1'b1) begin
      desc_valid <= 1'b0;
      desc_taken = 1'b1;
    end else if (core_rst_n && !desc_taken) begin
      desc_data <= {12'b0, 1'b1, 13'(QBLOCK_LAST), 13'd0, 8'd1, 17'(SEQ_LEN)};
      desc_valid <= 1'b1;
    end

    if (fill_req_valid === 1'b1 && fill_req_ready) begin
      request_kind[request_write % 8] = fill_req_kind;
      request_index[request_write % 8] = fill_req_index;
      request_write = request_write + 1;
    end

    if (fill_tvalid && fill_tready === 1'b1) begin
      serve_beat = serve_beat + 1;
      if (serve_beat == serve_beats) begin
        serving = 1'b0;
      end
    end

    if (!serving && request_read < request_write) begin
      serve_kind = request_kind[request_read % 8];
      serve_index = request_index[request_read % 8];
      request_read = request_read + 1;
      serve_beat = 0;
      serve_beats = (serve_kind == KIND_KEY) ? 128 : (serve_kind == KIND_QUERY) ? 8 : 16;
      serving = 1'b1;
    end

    if (fill_tvalid && fill_tready !== 1'b1) begin
      // held until taken
    end else if (serving) begin
      fill_tvalid <= 1'b1;
      fill_tlast <= (serve_beat == serve_beats - 1);
      case (serve_kind)
        KIND_KEY: begin
          fill_tdata <= random_elements(1'b0);
          fill_tuser <= {13'b0, 1'b1, 16'(128 * serve_index + serve_beat), 8'd127, 8'd127, serve_kind, serve_index};
        end
        KIND_QUERY: begin
          fill_tdata <= random_elements(1'b0);
          fill_tuser <= {30'b0, 8'd127, 8'd127, serve_kind, serve_index};
        end
        default: begin
          // cu[0] = 0, and every later entry is the sequence end
          for (entry = 0; entry < 16; entry = entry + 1) begin
            fill_tdata[32 * entry +: 32] <= (serve_beat == 0 && entry == 0) ? 32'd0 : 32'(SEQ_LEN);
          end
          fill_tuser <= {46'b0, serve_kind, serve_index};
        end
      endcase
    end else begin
      fill_tvalid <= 1'b0;
      fill_tlast <= 1'b0;
    end
  end

  // a read of the id register once the ring reset has ended
  integer ring_sent = 0;
  integer ring_words = 0;
  reg [31:0] ring_payload = 32'b0;

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      ring_words = ring_words + 1;
      ring_payload = ring_out_data;
    end
    if (dut.ring_rst_sync_n === 1'b1 && ring_sent < 2) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= 32'h0000_0000;
      ring_sent = ring_sent + 1;
    end else begin
      ring_in_valid <= 1'b0;
    end
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    while (stats < EXPECTED_STATS && core_cycle < WATCHDOG_CYCLES) begin
      @(posedge core_clk);
    end
    repeat (IDLE_CYCLES) @(posedge core_clk);

    $display("reset-sim: %0d P beats and %0d statistics after release, ring read gave %0d words, payload %08h",
             beats, stats, ring_words, ring_payload);
    if (unknown_count > 0) begin
      $display("reset-sim FAIL: unknown_outputs %0d over %0d core and %0d ring cycles after release",
               unknown_count, core_cycle, ring_cycle);
    end else if (stats < EXPECTED_STATS || beats != EXPECTED_BEATS) begin
      $display("reset-sim FAIL: the descriptor after reset gave %0d P beats and %0d statistics, expected %0d and %0d",
               beats, stats, EXPECTED_BEATS, EXPECTED_STATS);
    end else if (ring_words != 2 || ring_payload !== ENGINE_ID) begin
      $display("reset-sim FAIL: the id read after ring reset gave %0d words, payload %08h", ring_words, ring_payload);
    end else begin
      $display("reset-sim PASS: unknown_outputs 0 over %0d core and %0d ring cycles after release",
               core_cycle, ring_cycle);
    end
    $finish;
  end

endmodule
