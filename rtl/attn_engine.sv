// Attention score engine: eight score tiles fed by one key stream, with the buffers,
// scheduler and ports around them
module attn_engine (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // fill stream
  input  logic         fill_tvalid,
  output logic         fill_tready,
  input  logic [511:0] fill_tdata,
  input  logic [63:0]  fill_tuser,
  input  logic         fill_tlast,

  // fill requests
  output logic         fill_req_valid,
  input  logic         fill_req_ready,
  output logic [1:0]   fill_req_kind,
  output logic [15:0]  fill_req_index,
  output logic [1:0]   fill_req_seq,

  // descriptors
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [63:0]  desc_data,

  // register ring
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  // P and row statistics
  output logic         p_valid,
  output logic [255:0] p_data,
  output logic         p_tag_valid,
  output logic [12:0]  p_tag_query_block,
  output logic [15:0]  p_tag_key_start,
  output logic [7:0]   p_tag_key_count,
  output logic         p_tag_first,
  output logic         p_tag_last,
  output logic         stat_valid,
  input  logic         stat_ready,
  output logic [63:0]  stat_data,

  // scan
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  // resets
  logic core_rst_sync_n;
  logic ring_rst_sync_n;

  // fill intake
  logic         request_valid;
  logic         request_ready;
  logic [1:0]   request_kind;
  logic [15:0]  request_index;
  logic [1:0]   request_seq;
  logic         request_slot;
  logic         write_key0;
  logic         write_key1;
  logic         write_query;
  logic         write_scale;
  logic         write_table;
  logic [7:0]   write_address;
  logic [255:0] write_data;
  logic [24:0]  write_side;
  logic [7:0]   slot0_filled;
  logic [7:0]   slot1_filled;
  logic [1:0]   slot0_fill_gen;
  logic [1:0]   slot1_fill_gen;
  logic         table_done;
  logic         index_error;

  // scheduler
  logic         phase;
  logic         snapshot_request;
  logic         snapshot_valid;
  logic         snapshot_take;
  logic [31:0]  snapshot_scale;
  logic [31:0]  score_scale;
  logic         desc_active;
  logic         desc_done;
  logic         table_read;
  logic [7:0]   table_read_address;
  logic [31:0]  table_read_data;
  logic         query_reserve;
  logic         query_space;
  logic         info_valid;
  logic         info_ready;
  logic [12:0]  info_block;
  logic [15:0]  info_low;
  logic [7:0]   info_starts;
  logic [16:0]  seq_len;
  logic         swap;
  logic         shadow_ready;
  logic         read_valid;
  logic [7:0]   read_address;
  logic         read_first;
  logic         read_last;
  logic         stat_taken;

  // P tags
  logic         tag_valid;
  logic [12:0]  tag_query_block;
  logic [15:0]  tag_key_start;
  logic [7:0]   tag_key_count;
  logic         tag_first;
  logic         tag_last;

  // key buffer to spine
  logic         chunk0_out;
  logic         chunk1_out;
  logic         first_out;
  logic         last_out;
  logic [255:0] key_data0;
  logic [255:0] key_data1;
  logic [31:0]  key_side0;
  logic [31:0]  key_side1;

  // spine columns
  logic [3:0]        column_valid;
  logic [3:0]        column_chunk;
  logic [3:0]        column_first;
  logic [3:0]        column_last;
  logic [3:0][255:0] column_data;
  logic [3:0][7:0]   column_scale;
  logic [3:0][15:0]  column_pos;
  logic [3:0]        column_flag;

  // query load bus
  logic [7:0]  qload_valid;
  logic [3:0]  qload_index;
  logic [63:0] qload_data;

  // tile outputs
  logic [7:0]       tile_valid;
  logic [7:0]       tile_stat;
  logic [511:0]     tile_data;

  reset_sync core_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_rst_sync_n)
  );

  reset_sync ring_reset (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .sync_rst_n  (ring_rst_sync_n)
  );

  fill_intake intake (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .scan_en             (scan_en),
    .fill_req_valid      (fill_req_valid),
    .fill_req_ready      (fill_req_ready),
    .fill_req_kind       (fill_req_kind),
    .fill_req_index      (fill_req_index),
    .fill_req_seq        (fill_req_seq),
    .fill_tvalid         (fill_tvalid),
    .fill_tready         (fill_tready),
    .fill_tdata          (fill_tdata),
    .fill_tuser          (fill_tuser),
    .request_valid       (request_valid),
    .request_ready       (request_ready),
    .request_kind        (request_kind),
    .request_index       (request_index),
    .request_seq         (request_seq),
    .request_slot        (request_slot),
    .phase               (phase),
    .write_key0          (write_key0),
    .write_key1          (write_key1),
    .write_query         (write_query),
    .write_scale         (write_scale),
    .write_table         (write_table),
    .write_address       (write_address),
    .write_data          (write_data),
    .write_side          (write_side),
    .slot0_filled        (slot0_filled),
    .slot1_filled        (slot1_filled),
    .slot0_fill_gen      (slot0_fill_gen),
    .slot1_fill_gen      (slot1_fill_gen),
    .table_done          (table_done),
    .index_error         (index_error)
  );

  doc_table table_ram (
    .clk           (core_clk),
    .write         (write_table),
    .write_address (write_address),
    .write_data    (write_data[31:0]),
    .read          (table_read),
    .read_address  (table_read_address),
    .read_data     (table_read_data)
  );

  query_buffer queries (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .write_query   (write_query),
    .write_scale   (write_scale),
    .write_address (write_address),
    .write_data    (write_data),
    .reserve       (query_reserve),
    .space         (query_space),
    .info_valid    (info_valid),
    .info_ready    (info_ready),
    .info_block    (info_block),
    .info_low      (info_low),
    .info_starts   (info_starts),
    .seq_len       (seq_len),
    .swap          (swap),
    .shadow_ready  (shadow_ready),
    .qload_valid   (qload_valid),
    .qload_index   (qload_index),
    .qload_data    (qload_data)
  );

  scheduler control (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .phase              (phase),
    .desc_valid         (desc_valid),
    .desc_ready         (desc_ready),
    .desc_data          (desc_data),
    .snapshot_request   (snapshot_request),
    .snapshot_valid     (snapshot_valid),
    .snapshot_take      (snapshot_take),
    .snapshot_scale     (snapshot_scale),
    .score_scale        (score_scale),
    .desc_active        (desc_active),
    .desc_done          (desc_done),
    .request_valid      (request_valid),
    .request_ready      (request_ready),
    .request_kind       (request_kind),
    .request_index      (request_index),
    .request_seq        (request_seq),
    .request_slot       (request_slot),
    .table_done         (table_done),
    .slot0_filled       (slot0_filled),
    .slot1_filled       (slot1_filled),
    .slot0_fill_gen     (slot0_fill_gen),
    .slot1_fill_gen     (slot1_fill_gen),
    .table_read         (table_read),
    .table_read_address (table_read_address),
    .table_read_data    (table_read_data),
    .query_reserve      (query_reserve),
    .query_space        (query_space),
    .info_valid         (info_valid),
    .info_ready         (info_ready),
    .info_block         (info_block),
    .info_low           (info_low),
    .info_starts        (info_starts),
    .seq_len            (seq_len),
    .swap               (swap),
    .shadow_ready       (shadow_ready),
    .read_valid         (read_valid),
    .read_address       (read_address),
    .read_first         (read_first),
    .read_last          (read_last),
    .stat_taken         (stat_taken),
    .tag_valid          (tag_valid),
    .tag_query_block    (tag_query_block),
    .tag_key_start      (tag_key_start),
    .tag_key_count      (tag_key_count),
    .tag_first          (tag_first),
    .tag_last           (tag_last)
  );

  key_buffer keys (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .phase         (phase),
    .read_valid    (read_valid),
    .read_address  (read_address),
    .read_first    (read_first),
    .read_last     (read_last),
    .write0        (write_key0),
    .write1        (write_key1),
    .write_address (write_address),
    .write_data    (write_data),
    .write_side    (write_side),
    .chunk0_out    (chunk0_out),
    .chunk1_out    (chunk1_out),
    .first_out     (first_out),
    .last_out      (last_out),
    .data0         (key_data0),
    .data1         (key_data1),
    .side0         (key_side0),
    .side1         (key_side1)
  );

  key_broadcast spine (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .scan_en   (scan_en),
    .chunk0_in (chunk0_out),
    .chunk1_in (chunk1_out),
    .first_in  (first_out),
    .last_in   (last_out),
    .data0     (key_data0),
    .data1     (key_data1),
    .side0     (key_side0),
    .side1     (key_side1),
    .key_valid (column_valid),
    .key_chunk (column_chunk),
    .key_first (column_first),
    .key_last  (column_last),
    .key_data  (column_data),
    .key_scale (column_scale),
    .key_pos   (column_pos),
    .key_flag  (column_flag)
  );

  // tiles 0-3 form the north row and 4-7 the south row, tile t on column t mod 4
  for (genvar t = 0; t < 8; t++) begin : tile
    score_tile score (
      .core_clk    (core_clk),
      .rst_n       (core_rst_sync_n),
      .score_scale (score_scale),
      .key_valid   (column_valid[t % 4]),
      .key_chunk   (column_chunk[t % 4]),
      .key_data    (column_data[t % 4]),
      .key_scale   (column_scale[t % 4]),
      .key_pos     (column_pos[t % 4]),
      .key_flag    (column_flag[t % 4]),
      .key_first   (column_first[t % 4]),
      .key_last    (column_last[t % 4]),
      .qload_valid (qload_valid[t]),
      .qload_index (qload_index),
      .qload_data  (qload_data),
      .out_valid   (tile_valid[t]),
      .out_stat    (tile_stat[t]),
      .out_data    (tile_data[64 * t +: 63]),
      .scan_en     (scan_en),
      .scan_in     (scan_in[2 * t +: 2]),
      .scan_out    (scan_out[2 * t +: 2])
    );

    assign tile_data[64 * t + 63] = 1'b0;
  end

  // the top's own chains are stitched after synthesis
  assign scan_out[23:16] = '0;

  out_collect east (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .tile_valid        (tile_valid),
    .tile_stat         (tile_stat),
    .tile_data         (tile_data),
    .tag_valid         (tag_valid),
    .tag_query_block   (tag_query_block),
    .tag_key_start     (tag_key_start),
    .tag_key_count     (tag_key_count),
    .tag_first         (tag_first),
    .tag_last          (tag_last),
    .p_valid           (p_valid),
    .p_data            (p_data),
    .p_tag_valid       (p_tag_valid),
    .p_tag_query_block (p_tag_query_block),
    .p_tag_key_start   (p_tag_key_start),
    .p_tag_key_count   (p_tag_key_count),
    .p_tag_first       (p_tag_first),
    .p_tag_last        (p_tag_last),
    .stat_valid        (stat_valid),
    .stat_ready        (stat_ready),
    .stat_data         (stat_data),
    .stat_taken        (stat_taken)
  );

  ring_node ring (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_sync_n),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .scan_en          (scan_en),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .snapshot_request (snapshot_request),
    .desc_active      (desc_active),
    .desc_done        (desc_done),
    .index_error      (index_error),
    .snapshot_valid   (snapshot_valid),
    .snapshot_take    (snapshot_take),
    .snapshot_scale   (snapshot_scale)
  );

endmodule
