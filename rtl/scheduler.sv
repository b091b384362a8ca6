// Scheduler: takes descriptors, loads the table of a new sequence, and runs the
// document search, the pair list and the key issue below it. It also prefetches query
// blocks into the query buffer, arbitrates the fill requests, and holds the softmax
// scale that the tiles use, changing it only after the tiles have drained.
module scheduler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        phase,

  // descriptor port
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [63:0] desc_data,

  // configuration snapshot and status
  output logic        snapshot_request,
  input  logic        snapshot_valid,
  input  logic        snapshot_take,
  input  logic [31:0] snapshot_scale,
  output logic [31:0] score_scale,
  output logic        desc_active,
  output logic        desc_done,

  // fill requests
  output logic        request_valid,
  input  logic        request_ready,
  output logic [1:0]  request_kind,
  output logic [15:0] request_index,
  output logic [1:0]  request_seq,
  output logic        request_slot,
  input  logic        table_done,

  // key fill progress
  input  logic [7:0]  slot0_filled,
  input  logic [7:0]  slot1_filled,
  input  logic [1:0]  slot0_fill_gen,
  input  logic [1:0]  slot1_fill_gen,

  // table reads
  output logic        table_read,
  output logic [7:0]  table_read_address,
  input  logic [31:0] table_read_data,

  // query buffer
  output logic        query_reserve,
  input  logic        query_space,
  output logic        info_valid,
  input  logic        info_ready,
  output logic [12:0] info_block,
  output logic [15:0] info_low,
  output logic [7:0]  info_starts,
  output logic [16:0] seq_len,
  output logic        swap,
  input  logic        shadow_ready,

  // key buffer reads
  output logic        read_valid,
  output logic [7:0]  read_address,
  output logic        read_first,
  output logic        read_last,

  // statistics handshakes
  input  logic        stat_taken,

  // P tags
  output logic        tag_valid,
  output logic [12:0] tag_query_block,
  output logic [15:0] tag_key_start,
  output logic [7:0]  tag_key_count,
  output logic        tag_first,
  output logic        tag_last
);

  import attn_pkg::*;

  localparam logic [1:0] KIND_KEY = 2'd0;
  localparam logic [1:0] KIND_QUERY = 2'd1;
  localparam logic [1:0] KIND_TABLE = 2'd2;

  // descriptor
  logic        take;
  logic        started;
  logic [7:0]  doc_count;
  logic [12:0] first_block;
  logic [12:0] requested_last;
  logic        load_table;
  logic [12:0] last_valid_block;
  logic [12:0] last_block;
  logic        has_blocks;
  logic        desc_clk;

  logic        table_pending;
  logic        table_request;
  logic        search_pending;
  logic        search_start;
  logic        search_restart;

  // configuration
  logic        snapshot_wait;
  logic        config_wait;
  logic        config_ready;
  logic        drained;
  logic        scale_change;
  logic        scale_clk;

  // query prefetch
  logic        prefetch_active;
  logic [12:0] prefetch_block;
  logic        query_request;

  // request arbitration
  logic        key_request;
  logic [8:0]  key_request_block;
  logic        key_request_slot;
  logic        grant;

  // document search to pairs
  logic        search_valid;
  logic        search_ready;
  logic        pairs_ready;
  logic [12:0] search_block;
  logic [15:0] search_low;
  logic [7:0]  search_starts;
  logic        search_final;

  // pairs to issue
  logic        pair_valid;
  logic        pair_ready;
  logic        pair_slot;
  logic [1:0]  pair_gen;
  logic [12:0] pair_query_block;
  logic [8:0]  pair_key_block;
  logic [6:0]  pair_first_key;
  logic [6:0]  pair_last_key;
  logic        pair_block_first;
  logic        pair_block_last;
  logic        pair_final;
  logic        stream_start;
  logic        stream_slot;
  logic        final_issued;

  // descriptor port
  assign desc_ready = rst_n && !desc_active;
  assign take = desc_valid && desc_ready;

  clock_gate desc_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    seq_len <= desc_data[16:0];
    doc_count <= desc_data[24:17];
    first_block <= desc_data[37:25];
    requested_last <= desc_data[50:38];
    load_table <= desc_data[51];
  end

  assign last_valid_block = 13'((seq_len - 17'd1) >> 3);
  assign last_block = (requested_last < last_valid_block) ? requested_last : last_valid_block;
  assign has_blocks = (first_block <= last_block);

  // descriptor progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_active <= 1'b0;
      started <= 1'b0;
      table_pending <= 1'b0;
      table_request <= 1'b0;
      search_pending <= 1'b0;
      search_restart <= 1'b0;
    end else begin
      started <= take;
      if (take) begin
        desc_active <= 1'b1;
      end else if (desc_done) begin
        desc_active <= 1'b0;
      end
      if (started && load_table) begin
        table_pending <= 1'b1;
        table_request <= 1'b1;
      end else begin
        if (table_done) begin
          table_pending <= 1'b0;
        end
        if (grant && table_request) begin
          table_request <= 1'b0;
        end
      end
      if (started) begin
        search_pending <= has_blocks;
      end else if (search_start) begin
        search_pending <= 1'b0;
      end

      // A new table restarts the search pointer, also when its descriptor had no block.
      if (started && load_table) begin
        search_restart <= 1'b1;
      end else if (search_start) begin
        search_restart <= 1'b0;
      end
    end
  end

  assign search_start = search_pending && !table_pending;

  // A descriptor without a valid block still completes its table load, so that two
  // table records are never in flight at once.
  assign desc_done = final_issued || (desc_active && !has_blocks && config_ready && !table_pending);

  // Every descriptor asks for a snapshot of the ring registers. A changed scale waits
  // until the last key of the previous descriptor has drained, and an answer without
  // settings keeps the scale in use.
  assign snapshot_request = take;

  assign scale_change = config_wait && (drained || snapshot_scale == score_scale);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_wait <= 1'b0;
      config_wait <= 1'b0;
      config_ready <= 1'b0;
    end else begin
      if (take) begin
        snapshot_wait <= 1'b1;
        config_ready <= 1'b0;
      end else if (snapshot_wait && snapshot_valid) begin
        snapshot_wait <= 1'b0;
        config_wait <= snapshot_take;
        config_ready <= !snapshot_take;
      end else if (scale_change) begin
        config_wait <= 1'b0;
        config_ready <= 1'b1;
      end
    end
  end

  // the gate also opens in reset, which loads the default
  clock_gate scale_gate (
    .clk       (clk),
    .enable    (!rst_n || scale_change),
    .scan_en   (scan_en),
    .gated_clk (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    if (!rst_n) begin
      score_scale <= SCORE_SCALE_RESET;
    end else begin
      score_scale <= snapshot_scale;
    end
  end

  // query prefetch in block order
  assign query_request = prefetch_active && query_space;
  assign query_reserve = grant && query_request && !table_request && !key_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_active <= 1'b0;
    end else if (started) begin
      prefetch_active <= has_blocks;
    end else if (query_reserve && prefetch_block == last_block) begin
      prefetch_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (started) begin
      prefetch_block <= first_block;
    end else if (query_reserve) begin
      prefetch_block <= prefetch_block + 13'd1;
    end
  end

  // Sequence number of the table loaded last, carried by every request. It resets to 3,
  // so that the first table load after a core reset is sequence 0. A descriptor is taken
  // only once the previous one has issued its last key, and so has made all its requests.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seq <= 2'd3;
    end else if (started && load_table) begin
      request_seq <= request_seq + 2'd1;
    end
  end

  // fill requests: table first, then keys, then query blocks
  assign request_valid = table_request || key_request || query_request;
  assign grant = request_valid && request_ready;

  always_comb begin
    request_slot = key_request_slot;
    if (table_request) begin
      request_kind = KIND_TABLE;
      request_index = 16'd0;
    end else if (key_request) begin
      request_kind = KIND_KEY;
      request_index = {7'd0, key_request_block};
    end else begin
      request_kind = KIND_QUERY;
      request_index = {3'd0, prefetch_block};
    end
  end

  // document search, feeding both the pair list and the query buffer
  scheduler_doc_search doc_search (
    .clk                (clk),
    .rst_n              (rst_n),
    .start              (search_start),
    .new_table          (search_restart),
    .doc_count          (doc_count),
    .first_block        (first_block),
    .last_block         (last_block),
    .table_read         (table_read),
    .table_read_address (table_read_address),
    .table_read_data    (table_read_data),
    .block_valid        (search_valid),
    .block_ready        (search_ready),
    .block              (search_block),
    .block_low          (search_low),
    .block_starts       (search_starts),
    .block_final        (search_final)
  );

  assign search_ready = pairs_ready && info_ready;
  assign info_valid = search_valid && pairs_ready;
  assign info_block = search_block;
  assign info_low = search_low;
  assign info_starts = search_starts;

  scheduler_pairs pairs (
    .clk               (clk),
    .rst_n             (rst_n),
    .new_sequence      (started && load_table),
    .seq_len           (seq_len),
    .block_valid       (search_valid && info_ready),
    .block_ready       (pairs_ready),
    .block             (search_block),
    .block_low         (search_low),
    .block_final       (search_final),
    .key_request       (key_request),
    .key_grant         (grant && key_request && !table_request),
    .key_request_block (key_request_block),
    .key_request_slot  (key_request_slot),
    .stream_start      (stream_start),
    .stream_slot       (stream_slot),
    .pair_valid        (pair_valid),
    .pair_ready        (pair_ready),
    .pair_slot         (pair_slot),
    .pair_gen          (pair_gen),
    .pair_query_block  (pair_query_block),
    .pair_key_block    (pair_key_block),
    .pair_first_key    (pair_first_key),
    .pair_last_key     (pair_last_key),
    .pair_block_first  (pair_block_first),
    .pair_block_last   (pair_block_last),
    .pair_final        (pair_final)
  );

  scheduler_issue issue (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .phase            (phase),
    .pair_valid       (pair_valid),
    .pair_ready       (pair_ready),
    .pair_slot        (pair_slot),
    .pair_gen         (pair_gen),
    .pair_query_block (pair_query_block),
    .pair_key_block   (pair_key_block),
    .pair_first_key   (pair_first_key),
    .pair_last_key    (pair_last_key),
    .pair_block_first (pair_block_first),
    .pair_block_last  (pair_block_last),
    .pair_final       (pair_final),
    .slot0_filled     (slot0_filled),
    .slot1_filled     (slot1_filled),
    .slot0_fill_gen   (slot0_fill_gen),
    .slot1_fill_gen   (slot1_fill_gen),
    .shadow_ready     (shadow_ready),
    .config_ready     (config_ready),
    .stat_taken       (stat_taken),
    .read_valid       (read_valid),
    .read_address     (read_address),
    .read_first       (read_first),
    .read_last        (read_last),
    .stream_start     (stream_start),
    .stream_slot      (stream_slot),
    .swap             (swap),
    .final_issued     (final_issued),
    .drained          (drained),
    .tag_valid        (tag_valid),
    .tag_query_block  (tag_query_block),
    .tag_key_start    (tag_key_start),
    .tag_key_count    (tag_key_count),
    .tag_first        (tag_first),
    .tag_last         (tag_last)
  );

endmodule
