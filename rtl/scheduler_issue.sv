// Key issue: takes pairs in order and reads their keys from the key buffer, one key
// every two cycles (four at 16 lanes). A key is read only after the fill has written it.
// The first key of a query block also waits for the loaded shadow rows, eight free
// statistics entries and the descriptor's configuration, and carries the swap to the
// tiles. The first read of every pair also sends the pair's P tag towards the east port.
module scheduler_issue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       phase,

  // pairs
  input  logic       pair_valid,
  output logic       pair_ready,
  input  logic       pair_slot,
  input  logic [1:0] pair_gen,
  input  logic [12:0] pair_query_block,
  input  logic [8:0] pair_key_block,
  input  logic [6:0] pair_first_key,
  input  logic [6:0] pair_last_key,
  input  logic       pair_block_first,
  input  logic       pair_block_last,
  input  logic       pair_final,

  // fill progress
  input  logic [7:0] slot0_filled,
  input  logic [7:0] slot1_filled,
  input  logic [1:0] slot0_fill_gen,
  input  logic [1:0] slot1_fill_gen,

  // conditions of a query block's first key
  input  logic       shadow_ready,
  input  logic       config_ready,
  input  logic       stat_taken,

  // key buffer reads, updated at the end of phase 1
  output logic       read_valid,
  output logic [7:0] read_address,
  output logic       read_first,
  output logic       read_last,

  output logic       stream_start,
  output logic       stream_slot,
  output logic       swap,
  output logic       final_issued,
  output logic       drained,

  // P tag, registered with the pair's first read
  output logic        tag_valid,
  output logic [12:0] tag_query_block,
  output logic [15:0] tag_key_start,
  output logic [7:0]  tag_key_count,
  output logic        tag_first,
  output logic        tag_last
);

  import attn_pkg::*;

  localparam int QUEUE_DEPTH = 4;

  // A key's P beat is in the tile output register four edges plus the tile latency
  // after its read is issued, and from then on the key no longer needs the scale.
  localparam logic [4:0] DRAIN_CYCLES = 5'(TILE_LATENCY + 4);

  // pair queue
  logic       queue_slot [QUEUE_DEPTH];
  logic [1:0] queue_gen [QUEUE_DEPTH];
  logic [12:0] queue_query_block [QUEUE_DEPTH];
  logic [8:0] queue_key_block [QUEUE_DEPTH];
  logic [6:0] queue_first_key [QUEUE_DEPTH];
  logic [6:0] queue_last_key [QUEUE_DEPTH];
  logic       queue_block_first [QUEUE_DEPTH];
  logic       queue_block_last [QUEUE_DEPTH];
  logic       queue_final [QUEUE_DEPTH];
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic [2:0] queue_count;
  logic       queue_pop;

  // current stream
  logic       stream_valid;
  logic       stream_started;
  logic       slot;
  logic [1:0] gen;
  logic [12:0] query_block;
  logic [8:0] key_block;
  logic [6:0] key;
  logic [6:0] last_key;
  logic       block_first;
  logic       block_last;
  logic       final_stream;

  logic [7:0] filled;
  logic [1:0] fill_gen;
  logic       key_written;
  logic       block_clear;
  logic       go;
  logic [4:0] credits;
  logic [4:0] in_flight;
  logic       tag_clk;

  // pair queue
  assign pair_ready = (queue_count != 3'(QUEUE_DEPTH));
  assign queue_pop = !stream_valid && (queue_count != 3'd0);

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : entry
    logic       entry_clk;
    logic       stored_slot;
    logic [1:0] stored_gen;
    logic [12:0] stored_query_block;
    logic [8:0] stored_key_block;
    logic [6:0] stored_first_key;
    logic [6:0] stored_last_key;
    logic       stored_block_first;
    logic       stored_block_last;
    logic       stored_final;

    clock_gate gate (
      .clk       (clk),
      .enable    (pair_valid && pair_ready && queue_write == 2'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_slot <= pair_slot;
      stored_gen <= pair_gen;
      stored_query_block <= pair_query_block;
      stored_key_block <= pair_key_block;
      stored_first_key <= pair_first_key;
      stored_last_key <= pair_last_key;
      stored_block_first <= pair_block_first;
      stored_block_last <= pair_block_last;
      stored_final <= pair_final;
    end

    assign queue_slot[e] = stored_slot;
    assign queue_gen[e] = stored_gen;
    assign queue_query_block[e] = stored_query_block;
    assign queue_key_block[e] = stored_key_block;
    assign queue_first_key[e] = stored_first_key;
    assign queue_last_key[e] = stored_last_key;
    assign queue_block_first[e] = stored_block_first;
    assign queue_block_last[e] = stored_block_last;
    assign queue_final[e] = stored_final;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (pair_valid && pair_ready) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(pair_valid && pair_ready) - 3'(queue_pop);
    end
  end

  // A key is written once the fill of its block has passed it, or once a later block
  // has started into the slot, which means that its own block is complete.
  assign filled = slot ? slot1_filled : slot0_filled;
  assign fill_gen = slot ? slot1_fill_gen : slot0_fill_gen;
  assign key_written = (fill_gen == gen) ? (filled > {1'b0, key}) : (fill_gen == gen + 2'd1);

  assign block_clear = !block_first || (shadow_ready && config_ready && (credits >= 5'd8));
  // At 16 lanes a key takes four cycles, so the issue rests for one key time after each
  // read.
  if (KEY_CYCLES == 2) begin : g_every_key_time
    assign go = phase && stream_valid && key_written && block_clear;
  end else begin : g_rest
    logic key_rest;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        key_rest <= 1'b0;
      end else if (phase) begin
        key_rest <= go;
      end
    end

    assign go = phase && !key_rest && stream_valid && key_written && block_clear;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_valid <= 1'b0;
      stream_started <= 1'b0;
      block_first <= 1'b0;
    end else if (queue_pop) begin
      stream_valid <= 1'b1;
      stream_started <= 1'b0;
      block_first <= queue_block_first[queue_read];
    end else if (go) begin
      stream_started <= 1'b1;
      block_first <= 1'b0;
      if (key == last_key) begin
        stream_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      slot <= queue_slot[queue_read];
      gen <= queue_gen[queue_read];
      query_block <= queue_query_block[queue_read];
      key_block <= queue_key_block[queue_read];
      key <= queue_first_key[queue_read];
      last_key <= queue_last_key[queue_read];
      block_last <= queue_block_last[queue_read];
      final_stream <= queue_final[queue_read];
    end else if (go) begin
      key <= key + 7'd1;
    end
  end

  // read registers, held over both phases of a key
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
    end else if (phase) begin
      read_valid <= go;
      read_first <= go && block_first;
      read_last <= go && block_last && (key == last_key);
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      read_address <= {slot, key};
    end
  end

  assign stream_start = go && !stream_started;
  assign stream_slot = slot;
  assign swap = go && block_first;
  assign final_issued = go && final_stream && (key == last_key);

  // statistics credits, eight taken by each query block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 5'd16;
    end else begin
      credits <= credits + 5'(stat_taken) - (swap ? 5'd8 : 5'd0);
    end
  end

  // keys still on their way through the tiles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else if (go) begin
      in_flight <= DRAIN_CYCLES;
    end else if (in_flight != 5'd0) begin
      in_flight <= in_flight - 5'd1;
    end
  end

  assign drained = (in_flight == 5'd0);

  // P tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
    end else begin
      tag_valid <= stream_start;
    end
  end

  clock_gate tag_gate (
    .clk       (clk),
    .enable    (stream_start),
    .scan_en   (scan_en),
    .gated_clk (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag_query_block <= query_block;
    tag_key_start <= {key_block, key};
    tag_key_count <= {1'b0, last_key} - {1'b0, key} + 8'd1;
    tag_first <= block_first;
    tag_last <= block_last;
  end

endmodule
