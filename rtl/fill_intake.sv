// Fill intake: the request port, the queue of outstanding requests, and the beat register
// at the west edge that sends each fill beat east on one 256-bit write bus, one chunk a
// cycle. Each beat is matched against the oldest outstanding request, which gives its
// destination and the sequence, kind and index that its echo must carry. A key beat goes
// out as its two chunks, each in the cycle before its bank is free, a query beat as two
// halves and after rows 3 and 7 a word of four row scales, a table beat as sixteen entries.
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

  // write bus to the query buffer, the table and the key buffer
  input  logic         phase,
  output logic         write_key0,
  output logic         write_key1,
  output logic         write_query,
  output logic         write_scale,
  output logic         write_table,
  output logic [7:0]   write_address,
  output logic [255:0] write_data,
  output logic [24:0]  write_side,

  // key fill progress of each slot
  output logic [7:0]   slot0_filled,
  output logic [7:0]   slot1_filled,
  output logic [1:0]   slot0_fill_gen,
  output logic [1:0]   slot1_fill_gen,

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
  logic [3:0]   beat_step;
  logic         beat_phase;
  logic [511:0] beat_data;
  logic [32:0]  beat_user;
  logic         beat_clk;
  logic         data_clk;

  logic [6:0]   record_beat;
  logic         record_last;
  logic         beat_load;
  logic         beat_done;
  logic         key_beat;
  logic         query_beat;
  logic         table_beat;

  // query row scales of rows 0-2 and 4-6, for the scale word
  logic [47:0]  scale_gather;
  logic         gather_clk;

  // bus register
  logic         send_high;
  logic         send_scale;
  logic         key_done;
  logic         record_start;
  logic         bus_key_done;
  logic         bus_record_start;
  logic         bus_clk;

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

  // The beat sends one chunk every cycle that it is held. Step 1 ends a key beat, step 1
  // or 2 a query beat (the scale word after rows 3 and 7), and step 15 a table beat.
  // At 16 lanes a key beat is held for four cycles and sends its chunks in the first two,
  // so key_beat is set only in those. The fill then writes keys no faster than the
  // stream reads them and trails the read pointer of a slot's last stream as at 32 lanes.
  if (attn_pkg::KEY_CYCLES == 2) begin : g_key_two_cycles
    assign key_beat = beat_full && (beat_kind == KIND_KEY);
  end else begin : g_key_four_cycles
    assign key_beat = beat_full && (beat_kind == KIND_KEY) && !beat_step[1];
  end
  assign query_beat = beat_full && (beat_kind == KIND_QUERY);
  assign table_beat = beat_full && (beat_kind == KIND_TABLE);

  if (attn_pkg::KEY_CYCLES == 2) begin : g_done_two_cycles
    always_comb begin
      case (beat_kind)
        KIND_KEY: beat_done = beat_step[0];
        KIND_QUERY: beat_done = beat_step[1] || (beat_step[0] && (beat_number[1:0] != 2'd3));
        default: beat_done = (beat_step == 4'd15);
      endcase
    end
  end else begin : g_done_four_cycles
    always_comb begin
      case (beat_kind)
        KIND_KEY: beat_done = (beat_step[1:0] == 2'd3);
        KIND_QUERY: beat_done = beat_step[1] || (beat_step[0] && (beat_number[1:0] != 2'd3));
        default: beat_done = (beat_step == 4'd15);
      endcase
    end
  end

  assign fill_tready = rst_n && (queue_count != 4'd0) && (!beat_full || beat_done);
  assign beat_load = fill_tvalid && fill_tready;
  assign queue_pop = beat_load && record_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_full <= 1'b0;
      beat_step <= '0;
      record_beat <= '0;
    end else begin
      if (beat_load) begin
        beat_full <= 1'b1;
        beat_step <= '0;
        record_beat <= record_last ? 7'd0 : record_beat + 7'd1;
      end else begin
        if (beat_done) begin
          beat_full <= 1'b0;
        end
        if (beat_full) begin
          beat_step <= beat_step + 4'd1;
        end
      end
    end
  end

  // The beat and data gates open whenever the intake is ready, so that their enables
  // come from registers and not from fill_tvalid at the end of its input budget. A
  // load without a beat only fills registers that are not read until the next beat.
  clock_gate beat_gate (
    .clk       (clk),
    .enable    (fill_tready),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_kind <= head_kind;
    beat_slot <= head_slot;
    beat_number <= record_beat;
    beat_last <= record_last;
    beat_phase <= !phase;
    beat_user <= fill_tuser[50:18];
  end

  // A table beat shifts down one entry a cycle, so its entry always leaves from bits 31:0.
  clock_gate data_gate (
    .clk       (clk),
    .enable    (fill_tready || table_beat),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (beat_load) begin
      beat_data <= fill_tdata;
    end else begin
      beat_data <= {32'd0, beat_data[511:32]};
    end
  end

  clock_gate gather_gate (
    .clk       (clk),
    .enable    (beat_load && (head_kind == KIND_QUERY) && (record_beat[1:0] != 2'd3)),
    .scan_en   (scan_en),
    .gated_clk (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    scale_gather <= {fill_tuser[33:18], scale_gather[47:16]};
  end

  // sequence, index and kind echo
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_error <= 1'b0;
    end else begin
      index_error <= beat_load && ({fill_tuser[63:62], fill_tuser[17:0]} != {head_seq, head_kind, head_index});
    end
  end

  // Chunk 0 of a key leaves while phase is 0 and chunk 1 while it is 1, so that each is
  // written in a cycle that the stream leaves its bank free. The beat keeps the phase of
  // its first cycle, which keeps the key buffer's phase register off the bus select.
  assign send_high = key_beat ? (beat_phase ^ beat_step[0]) : (query_beat && beat_step[0]);
  assign send_scale = query_beat && beat_step[1];
  assign key_done = key_beat && beat_step[0];
  assign record_start = key_beat && !beat_step[0] && (beat_number == 7'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_key0 <= 1'b0;
      write_key1 <= 1'b0;
      write_query <= 1'b0;
      write_scale <= 1'b0;
      write_table <= 1'b0;
      table_done <= 1'b0;
    end else begin
      write_key0 <= key_beat && !send_high;
      write_key1 <= key_beat && send_high;
      write_query <= query_beat && !beat_step[1];
      write_scale <= send_scale;
      write_table <= table_beat;
      table_done <= table_beat && beat_last && (beat_step == 4'd15);
    end
  end

  clock_gate bus_gate (
    .clk       (clk),
    .enable    (beat_full),
    .scan_en   (scan_en),
    .gated_clk (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    if (key_beat) begin
      write_address <= {beat_slot, beat_number};
    end else begin
      write_address <= {beat_number[3:0], beat_step};
    end
    if (send_scale) begin
      write_data <= {4{beat_user[15:0], scale_gather}};
    end else if (send_high) begin
      write_data <= beat_data[511:256];
    end else begin
      write_data <= beat_data[255:0];
    end
    write_side <= {beat_user[32:16], send_high ? beat_user[15:8] : beat_user[7:0]};
  end

  // Key fill progress, counted as the bus writes. The first chunk of a record restarts its
  // slot's count and advances the slot's generation, so reads of the older block in that
  // slot see it as complete.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_key_done <= 1'b0;
      bus_record_start <= 1'b0;
    end else begin
      bus_key_done <= key_done;
      bus_record_start <= record_start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot0_filled <= '0;
      slot1_filled <= '0;
      slot0_fill_gen <= '0;
      slot1_fill_gen <= '0;
    end else begin
      if (bus_record_start && !write_address[7]) begin
        slot0_filled <= '0;
        slot0_fill_gen <= slot0_fill_gen + 2'd1;
      end else if (bus_key_done && !write_address[7]) begin
        slot0_filled <= slot0_filled + 8'd1;
      end
      if (bus_record_start && write_address[7]) begin
        slot1_filled <= '0;
        slot1_fill_gen <= slot1_fill_gen + 2'd1;
      end else if (bus_key_done && write_address[7]) begin
        slot1_filled <= slot1_filled + 8'd1;
      end
    end
  end

endmodule
