// Fill intake: the request port, the queue of outstanding requests and the beat
// register that steers each fill beat into the key buffer, the query buffer or the
// table. Each beat is matched against the oldest outstanding request, which gives its
// destination and the sequence, kind and index that its echo must carry. A key beat is written as
// two chunk writes in the cycles that the stream leaves each bank free, so key beats are
// taken one every two cycles.
module fill_intake (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // fill request port
  output logic         fill_req_valid,
  input  logic         fill_req_ready,
  output logic [1:0]   fill_req_kind,
  output logic [15:0]  fill_req_index,
  output logic [1:0]   fill_req_seq,

  // fill stream port
  input  logic         fill_tvalid,
  output logic         fill_tready,
  input  logic [511:0] fill_tdata,
  input  logic [63:0]  fill_tuser,

  // requests from the scheduler
  input  logic         request_valid,
  output logic         request_ready,
  input  logic [1:0]   request_kind,
  input  logic [15:0]  request_index,
  input  logic [1:0]   request_seq,
  input  logic         request_slot,

  // key buffer writes
  input  logic         phase,
  output logic         key_write0,
  output logic         key_write1,
  output logic [7:0]   key_write_address,
  output logic [255:0] key_write_data0,
  output logic [255:0] key_write_data1,
  output logic [31:0]  key_write_side0,
  output logic [31:0]  key_write_side1,

  // key fill progress of each slot
  output logic [7:0]   slot0_filled,
  output logic [7:0]   slot1_filled,
  output logic [1:0]   slot0_fill_gen,
  output logic [1:0]   slot1_fill_gen,

  // query buffer writes
  output logic         query_beat_valid,
  output logic [2:0]   query_beat_row,
  output logic [511:0] query_beat_data,
  output logic [15:0]  query_beat_scale,
  input  logic         query_beat_done,

  // table writes
  output logic         table_write,
  output logic [7:0]   table_write_address,
  output logic [31:0]  table_write_data,
  output logic         table_done,

  output logic         index_error
);

  localparam logic [1:0] KIND_KEY = 2'd0;
  localparam logic [1:0] KIND_QUERY = 2'd1;
  localparam logic [1:0] KIND_TABLE = 2'd2;
  localparam int QUEUE_DEPTH = 8;

  // request port register
  logic        req_valid_q;
  logic [1:0]  req_kind_q;
  logic [15:0] req_index_q;
  logic [1:0]  req_seq_q;
  logic        request_clk;

  // outstanding requests, oldest at the head
  logic [1:0]  queue_kind [QUEUE_DEPTH];
  logic [15:0] queue_index [QUEUE_DEPTH];
  logic [1:0]  queue_seq [QUEUE_DEPTH];
  logic        queue_slot [QUEUE_DEPTH];
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic [3:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;

  logic [1:0]  head_kind;
  logic [15:0] head_index;
  logic [1:0]  head_seq;
  logic        head_slot;

  // beat register
  logic         beat_full;
  logic [1:0]   beat_kind;
  logic         beat_slot;
  logic [6:0]   beat_number;
  logic         beat_last;
  logic         chunk0_pending;
  logic         chunk1_pending;
  logic [3:0]   table_entry;
  logic [511:0] beat_data;
  logic [32:0]  beat_user;
  logic         beat_clk;

  logic [6:0]   record_beat;
  logic         record_last;
  logic         beat_load;
  logic         beat_done;
  logic         key_beat;
  logic         key_beat_done;

  // request port
  assign request_ready = rst_n && !req_valid_q && (queue_count != 4'(QUEUE_DEPTH));
  assign queue_push = request_valid && request_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid_q <= 1'b0;
    end else if (queue_push) begin
      req_valid_q <= 1'b1;
    end else if (fill_req_ready) begin
      req_valid_q <= 1'b0;
    end
  end

  // The gate also opens in reset, so kind, index and sequence are known before the first request.
  clock_gate request_gate (
    .clk       (clk),
    .enable    (queue_push || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!rst_n) begin
      req_kind_q <= 2'd0;
      req_index_q <= 16'd0;
      req_seq_q <= 2'd0;
    end else begin
      req_kind_q <= request_kind;
      req_index_q <= request_index;
      req_seq_q <= request_seq;
    end
  end

  assign fill_req_valid = req_valid_q && rst_n;
  assign fill_req_kind = req_kind_q;
  assign fill_req_index = req_index_q;
  assign fill_req_seq = req_seq_q;

  // outstanding request queue
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : entry
    logic        entry_clk;
    logic [1:0]  kind;
    logic [15:0] index;
    logic [1:0]  seq;
    logic        slot;

    clock_gate gate (
      .clk       (clk),
      .enable    (queue_push && queue_write == 3'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      kind <= request_kind;
      index <= request_index;
      seq <= request_seq;
      slot <= request_slot;
    end

    assign queue_kind[e] = kind;
    assign queue_index[e] = index;
    assign queue_seq[e] = seq;
    assign queue_slot[e] = slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 3'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 3'd1;
      end
      queue_count <= queue_count + 4'(queue_push) - 4'(queue_pop);
    end
  end

  assign head_kind = queue_kind[queue_read];
  assign head_index = queue_index[queue_read];
  assign head_seq = queue_seq[queue_read];
  assign head_slot = queue_slot[queue_read];

  // beat position within the record
  always_comb begin
    case (head_kind)
      KIND_KEY: record_last = (record_beat == 7'd127);
      KIND_QUERY: record_last = (record_beat == 7'd7);
      default: record_last = (record_beat == 7'd15);
    endcase
  end

  // The beat register frees at the edge that completes its last write.
  assign key_beat = (beat_kind == KIND_KEY);
  assign key_beat_done = (chunk0_pending && !chunk1_pending && phase)
                      || (chunk1_pending && !chunk0_pending && !phase);

  always_comb begin
    case (beat_kind)
      KIND_KEY: beat_done = beat_full && key_beat_done;
      KIND_QUERY: beat_done = query_beat_done;
      default: beat_done = beat_full && (table_entry == 4'd15);
    endcase
  end

  assign fill_tready = rst_n && (queue_count != 4'd0) && (!beat_full || beat_done);
  assign beat_load = fill_tvalid && fill_tready;
  assign queue_pop = beat_load && record_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_full <= 1'b0;
      record_beat <= '0;
      chunk0_pending <= 1'b0;
      chunk1_pending <= 1'b0;
    end else begin
      if (beat_load) begin
        beat_full <= 1'b1;
        record_beat <= record_last ? 7'd0 : record_beat + 7'd1;
        chunk0_pending <= (head_kind == KIND_KEY);
        chunk1_pending <= (head_kind == KIND_KEY);
      end else begin
        if (beat_done) begin
          beat_full <= 1'b0;
        end
        if (key_write0) begin
          chunk0_pending <= 1'b0;
        end
        if (key_write1) begin
          chunk1_pending <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_load) begin
      beat_kind <= head_kind;
      beat_slot <= head_slot;
      beat_number <= record_beat;
      beat_last <= record_last;
      table_entry <= '0;
    end else if (table_write) begin
      table_entry <= table_entry + 4'd1;
    end
  end

  clock_gate beat_gate (
    .clk       (clk),
    .enable    (beat_load),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= fill_tdata;
    beat_user <= fill_tuser[50:18];
  end

  // sequence, index and kind echo
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_error <= 1'b0;
    end else begin
      index_error <= beat_load && ({fill_tuser[63:62], fill_tuser[17:0]} != {head_seq, head_kind, head_index});
    end
  end

  // key writes, chunk 0 while bank 1 streams and chunk 1 while bank 0 streams
  assign key_write0 = beat_full && key_beat && chunk0_pending && phase;
  assign key_write1 = beat_full && key_beat && chunk1_pending && !phase;
  assign key_write_address = {beat_slot, beat_number};
  assign key_write_data0 = beat_data[255:0];
  assign key_write_data1 = beat_data[511:256];
  assign key_write_side0 = {7'd0, beat_user[32], beat_user[31:16], beat_user[7:0]};
  assign key_write_side1 = {7'd0, beat_user[32], beat_user[31:16], beat_user[15:8]};

  // Key fill progress. A new record restarts its slot's count and advances the
  // slot's generation, so reads of the older block in that slot see it as complete.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot0_filled <= '0;
      slot1_filled <= '0;
      slot0_fill_gen <= '0;
      slot1_fill_gen <= '0;
    end else begin
      if (beat_load && head_kind == KIND_KEY && record_beat == 7'd0 && !head_slot) begin
        slot0_filled <= '0;
        slot0_fill_gen <= slot0_fill_gen + 2'd1;
      end else if (beat_done && key_beat && !beat_slot) begin
        slot0_filled <= slot0_filled + 8'd1;
      end
      if (beat_load && head_kind == KIND_KEY && record_beat == 7'd0 && head_slot) begin
        slot1_filled <= '0;
        slot1_fill_gen <= slot1_fill_gen + 2'd1;
      end else if (beat_done && key_beat && beat_slot) begin
        slot1_filled <= slot1_filled + 8'd1;
      end
    end
  end

  // query writes
  assign query_beat_valid = beat_full && (beat_kind == KIND_QUERY);
  assign query_beat_row = beat_number[2:0];
  assign query_beat_data = beat_data;
  assign query_beat_scale = beat_user[15:0];

  // table writes, sixteen entries a beat
  assign table_write = beat_full && (beat_kind == KIND_TABLE);
  assign table_write_address = {beat_number[3:0], table_entry};
  assign table_write_data = beat_data[32 * table_entry +: 32];
  assign table_done = table_write && beat_last && (table_entry == 4'd15);

endmodule
