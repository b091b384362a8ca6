`timescale 1ns/1ps
// Key-buffer read to P port latency of attn_engine, measured on one long document
module latency_tb;

  // one document of 512 tokens: 64 query blocks over four key blocks
  localparam int SEQ_LEN = 512;
  localparam int QBLOCK_LAST = SEQ_LEN / 8 - 1;
  localparam int FETCH_LATENCY = 40;
  localparam int WATCHDOG_CYCLES = 200000;

  // Interface, P tags: a tag comes exactly 16 cycles before its pair's first P beat
  localparam int TAG_LEAD = 16;

  localparam int KIND_KEY = 0;
  localparam int KIND_QUERY = 1;
  localparam int KIND_TABLE = 2;

  // clocks and resets
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.3;
    forever #2.0 ring_clk = ~ring_clk;
  end

  // ports
  logic         fill_tvalid = 1'b0;
  logic         fill_tready;
  logic [511:0] fill_tdata = '0;
  logic [63:0]  fill_tuser = '0;
  logic         fill_tlast = 1'b0;
  logic         fill_req_valid;
  logic         fill_req_ready = 1'b1;
  logic [1:0]   fill_req_kind;
  logic [15:0]  fill_req_index;
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [63:0]  desc_data = '0;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic         p_valid;
  logic [255:0] p_data;
  logic         p_tag_valid;
  logic [7:0]   p_tag_key_count;
  logic         stat_valid;
  logic [63:0]  stat_data;
  logic [23:0]  scan_out;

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
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'b0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .p_valid        (p_valid),
    .p_data         (p_data),
    .p_tag_valid    (p_tag_valid),
    .p_tag_key_count (p_tag_key_count),
    .stat_valid     (stat_valid),
    .stat_ready     (1'b1),
    .stat_data      (stat_data),
    .scan_en        (1'b0),
    .scan_in        (24'b0),
    .scan_out       (scan_out)
  );

  // The stream's read of chunk 0 is the only read of bank 0, so a bank-0 macro enabled
  // without a write marks the edge that samples a key's address.
  wire key_read = dut.keys.bank0_lane[0].ram.macro.ce_in && !dut.keys.bank0_lane[0].ram.macro.we_in;

  int  limit;
  int  expected;
  longint edge_count = 0;
  bit  failed = 1'b0;

  task automatic fail(input string message);
    if (!failed) begin
      $display("latency FAIL: %s", message);
    end
    failed = 1'b1;
    $finish;
  endtask

  // element bytes with exponent field below 15, so never NaN
  logic [31:0] random_state = 32'h1F2E_3D4C;

  function automatic logic [511:0] random_elements();
    logic [511:0] elements;
    for (int word = 0; word < 16; word++) begin
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      elements[32 * word +: 32] = random_state & 32'hB7B7_B7B7;
    end
    return elements;
  endfunction

  // fetcher: answers each request in order, FETCH_LATENCY cycles after it
  int     request_kind [$];
  int     request_index [$];
  longint request_due [$];
  bit     serving = 1'b0;
  bit     desc_taken = 1'b0;
  int     serve_kind;
  int     serve_index;
  int     serve_beat;
  int     serve_beats;

  // latency of every beat, key reads and P beats matched in stream order
  longint read_edges [$];
  longint beats = 0;
  longint stats = 0;
  longint latency_max = 0;
  longint latency_min = 1 << 30;

  // tags and the keys of the pair that is streaming
  longint tag_edges [$];
  int     tag_counts [$];
  int     pair_left = 0;
  longint tags = 0;
  string  tag_fault = "";

  // Every port is driven and sampled in this one process, on values from before the edge.
  always @(posedge core_clk) begin
    longint latency;
    edge_count++;

    if (key_read) begin
      read_edges.push_back(edge_count);
    end

    // p_valid seen before this edge was loaded by the edge before it
    if (p_tag_valid) begin
      tag_edges.push_back(edge_count);
      tag_counts.push_back(int'(p_tag_key_count));
      tags++;
    end

    if (p_valid) begin
      if (read_edges.size() == 0) begin
        fail($sformatf("P beat with no key-buffer read before it (edge %0d)", edge_count));
      end
      latency = edge_count - 1 - read_edges.pop_front();
      latency_max = (latency > latency_max) ? latency : latency_max;
      latency_min = (latency < latency_min) ? latency : latency_min;

      // The first beat of a pair is due TAG_LEAD cycles after its tag. The first wrong
      // lead is reported after the latency.
      if (pair_left == 0) begin
        if (tag_edges.size() == 0) begin
          fail($sformatf("P beat %0d opens a pair with no tag before it", beats));
        end else if (edge_count - tag_edges[0] != TAG_LEAD && tag_fault == "") begin
          tag_fault = $sformatf("tag_lead_cycles %0d, expected %0d (P beat %0d)", edge_count - tag_edges[0],
                                TAG_LEAD, beats);
        end
        void'(tag_edges.pop_front());
        pair_left = tag_counts.pop_front();
      end
      pair_left--;
      beats++;
    end
    if (stat_valid) begin
      stats++;
    end

    // one descriptor with its table, offered from the release of the reset pin
    if (desc_valid && desc_ready) begin
      desc_valid <= 1'b0;
      desc_taken = 1'b1;
    end else if (core_rst_n && !desc_taken) begin
      desc_data <= {12'b0, 1'b1, 13'(QBLOCK_LAST), 13'd0, 8'd1, 17'(SEQ_LEN)};
      desc_valid <= 1'b1;
    end

    if (!core_rst_n) begin
      fill_tvalid <= 1'b0;
    end else begin
      if (fill_req_valid && fill_req_ready) begin
        request_kind.push_back(int'(fill_req_kind));
        request_index.push_back(int'(fill_req_index));
        request_due.push_back(edge_count + FETCH_LATENCY);
      end

      if (fill_tvalid && fill_tready) begin
        serve_beat++;
        if (serve_beat == serve_beats) begin
          serving = 1'b0;
        end
      end

      if (!serving && request_kind.size() > 0 && edge_count >= request_due[0]) begin
        serve_kind = request_kind.pop_front();
        serve_index = request_index.pop_front();
        void'(request_due.pop_front());
        serve_beat = 0;
        serve_beats = (serve_kind == KIND_KEY) ? 128 : (serve_kind == KIND_QUERY) ? 8 : 16;
        serving = 1'b1;
      end

      if (fill_tvalid && !fill_tready) begin
        // held until taken
      end else if (serving) begin
        fill_tvalid <= 1'b1;
        fill_tlast <= (serve_beat == serve_beats - 1);
        fill_tuser <= {46'b0, 2'(serve_kind), 16'(serve_index)};
        case (serve_kind)
          KIND_KEY: begin
            fill_tdata <= random_elements();
            fill_tuser[25:18] <= 8'd127;
            fill_tuser[33:26] <= 8'd127;
            fill_tuser[49:34] <= 16'(128 * serve_index + serve_beat);
            fill_tuser[50] <= 1'b1;
          end
          KIND_QUERY: begin
            fill_tdata <= random_elements();
            fill_tuser[25:18] <= 8'd127;
            fill_tuser[33:26] <= 8'd127;
          end
          default: begin
            // cu[0] = 0, and every later entry is the sequence end
            for (int entry = 0; entry < 16; entry++) begin
              fill_tdata[32 * entry +: 32] <= (serve_beat == 0 && entry == 0) ? 32'd0 : 32'(SEQ_LEN);
            end
          end
        endcase
      end else begin
        fill_tvalid <= 1'b0;
        fill_tlast <= 1'b0;
      end
    end
  end

  // expected work: query block b streams keys 0 to 8b + 7
  function automatic longint expected_beats();
    longint total = 0;
    for (int block = 0; block <= QBLOCK_LAST; block++) begin
      total += 8 * block + 8;
    end
    return total;
  endfunction

  initial begin
    if (!$value$plusargs("limit=%d", limit)) begin
      fail("no +limit given");
    end
    if (!$value$plusargs("expected=%d", expected)) begin
      fail("no +expected given");
    end

    repeat (8) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    while (stats < 8 * (QBLOCK_LAST + 1)) begin
      @(posedge core_clk);
      if (edge_count > WATCHDOG_CYCLES) begin
        fail($sformatf("timeout after %0d beats and %0d statistics", beats, stats));
      end
    end
    repeat (40) @(posedge core_clk);

    // The specification fixes the latency, so a spread between beats fails as well.
    $display("latency_cycles %0d", latency_max);
    $display("tags %0d", tags);
    if (beats != expected_beats()) begin
      fail($sformatf("%0d P beats, expected %0d", beats, expected_beats()));
    end else if (read_edges.size() != 0) begin
      fail($sformatf("%0d key-buffer reads gave no P beat", read_edges.size()));
    end else if (latency_max > limit) begin
      fail($sformatf("latency_cycles %0d over the limit of %0d (%0d beats)", latency_max, limit, beats));
    end else if (latency_min != latency_max) begin
      fail($sformatf("latency_cycles from %0d to %0d, not fixed (%0d beats)", latency_min, latency_max, beats));
    end else if (latency_max != expected) begin
      fail($sformatf("latency_cycles %0d where the specification gives %0d at LANES = %0d", latency_max, expected,
                     attn_pkg::LANES));
    end else if (tag_fault != "") begin
      fail(tag_fault);
    end else if (tag_edges.size() != 0 || pair_left != 0) begin
      fail($sformatf("%0d tags with no P beats, %0d beats of the last pair missing", tag_edges.size(), pair_left));
    end else if (!failed) begin
      $display("latency PASS: latency_cycles %0d as specified at LANES = %0d, limit %0d, %0d beats, %0d tags %0d cycles ahead",
               latency_max, attn_pkg::LANES, limit, beats, tags, TAG_LEAD);
    end
    $finish;
  end

endmodule
