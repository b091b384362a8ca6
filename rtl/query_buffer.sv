// Query buffer: four 256x64 SRAMs read as 256 bits an address, holding a FIFO of up to
// 15 query blocks. Row r of block slot j takes addresses 16j + 2r and 16j + 2r + 1, and
// the eight row scales of slot j fill two of the SRAMs at address 240 + j / 2. The load
// side copies the oldest block, nine words a row, into the tiles' shadow rows over the
// query load bus, and adds each row's position and document start to word 8.
module query_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // fill writes from the write bus, row and half in write_address[6:4] and [0]
  input  logic         write_query,
  input  logic         write_scale,
  input  logic [7:0]   write_address,
  input  logic [255:0] write_data,

  // block space
  input  logic         reserve,
  output logic         space,

  // row information of the coming blocks, in block order
  input  logic         info_valid,
  output logic         info_ready,
  input  logic [12:0]  info_block,
  input  logic [15:0]  info_low,
  input  logic [7:0]   info_starts,
  input  logic [16:0]  seq_len,

  // shadow row hand-over
  input  logic         swap,
  output logic         shadow_ready,

  // query load bus
  output logic [7:0]   qload_valid,
  output logic [3:0]   qload_index,
  output logic [63:0]  qload_data
);

  localparam int SLOTS = 15;
  localparam int IN_FLIGHT = 4;
  localparam int INFO_DEPTH = 4;

  // The swap reaches the tiles' row store four edges after it leaves the scheduler, and
  // so would a word read at once. Reads of the next block wait two cycles to keep the
  // first word clear of the swap.
  localparam logic [2:0] SWAP_WAIT = 3'd2;

  // block accounting
  logic [3:0] write_slot;
  logic [3:0] read_slot;
  logic [3:0] held;
  logic [3:0] arrived;
  logic [2:0] requested;
  logic       record_done;
  logic       load_start;
  logic       load_end;

  // fill writes
  logic [2:0]  write_row;
  logic        write_half;

  // row information queue
  logic [12:0] info_block_q [INFO_DEPTH];
  logic [15:0] info_low_q [INFO_DEPTH];
  logic [7:0]  info_starts_q [INFO_DEPTH];
  logic [1:0]  info_write;
  logic [1:0]  info_read;
  logic [2:0]  info_count;
  logic        info_pop;

  // load sequence
  logic       loading;
  logic [2:0] load_row;
  logic [3:0] load_word;
  logic [2:0] swap_wait;
  logic       load_read;

  logic       fetch_valid;
  logic       fetch_slot;
  logic [2:0] fetch_row;
  logic [3:0] fetch_word;

  // SRAM pins
  logic [3:0]       ram_enable;
  logic             ram_write;
  logic [7:0]       ram_address;
  logic [255:0]     ram_write_data;
  logic [255:0]     ram_read_data;

  // word 8 fields
  logic [12:0] row_block;
  logic [15:0] row_low;
  logic [7:0]  row_starts;
  logic [15:0] row_position;
  logic [15:0] row_start;
  logic        row_valid;
  logic [15:0] row_scale;
  logic [63:0] word;
  logic        qload_clk;

  // fill writes, each half of a row and the scale word after rows 3 and 7
  assign write_row = write_address[6:4];
  assign write_half = write_address[0];
  assign record_done = write_scale && (write_row == 3'd7);

  // block accounting
  assign space = (held != 4'(SLOTS)) && (requested != 3'(IN_FLIGHT));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot <= '0;
      held <= '0;
      arrived <= '0;
      requested <= '0;
    end else begin
      if (record_done) begin
        write_slot <= (write_slot == 4'(SLOTS - 1)) ? 4'd0 : write_slot + 4'd1;
      end
      if (load_end) begin
        read_slot <= (read_slot == 4'(SLOTS - 1)) ? 4'd0 : read_slot + 4'd1;
      end
      held <= held + 4'(reserve) - 4'(load_end);
      arrived <= arrived + 4'(record_done) - 4'(load_start);
      requested <= requested + 3'(reserve) - 3'(record_done);
    end
  end

  // row information queue
  assign info_ready = (info_count != 3'(INFO_DEPTH));

  for (genvar e = 0; e < INFO_DEPTH; e++) begin : info_entry
    logic        entry_clk;
    logic [12:0] block;
    logic [15:0] low;
    logic [7:0]  starts;

    clock_gate gate (
      .clk       (clk),
      .enable    (info_valid && info_ready && info_write == 2'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      block <= info_block;
      low <= info_low;
      starts <= info_starts;
    end

    assign info_block_q[e] = block;
    assign info_low_q[e] = low;
    assign info_starts_q[e] = starts;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_write <= '0;
      info_read <= '0;
      info_count <= '0;
    end else begin
      if (info_valid && info_ready) begin
        info_write <= info_write + 2'd1;
      end
      if (info_pop) begin
        info_read <= info_read + 2'd1;
      end
      info_count <= info_count + 3'(info_valid && info_ready) - 3'(info_pop);
    end
  end

  assign row_block = info_block_q[info_read];
  assign row_low = info_low_q[info_read];
  assign row_starts = info_starts_q[info_read];

  // load sequence, paused while a fill beat writes
  assign load_start = !loading && !fetch_valid && !shadow_ready && (swap_wait == 3'd0)
                      && (arrived != 4'd0) && (info_count != 3'd0);
  assign load_read = loading && !write_query && !write_scale;
  assign load_end = fetch_valid && (fetch_row == 3'd7) && (fetch_word == 4'd8);
  assign info_pop = load_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      load_row <= '0;
      load_word <= '0;
    end else begin
      if (load_start) begin
        loading <= 1'b1;
      end else if (load_read && (load_row == 3'd7) && (load_word == 4'd8)) begin
        loading <= 1'b0;
      end
      if (load_read) begin
        load_word <= (load_word == 4'd8) ? 4'd0 : load_word + 4'd1;
        if (load_word == 4'd8) begin
          load_row <= load_row + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_ready <= 1'b0;
      swap_wait <= '0;
    end else begin
      if (load_end) begin
        shadow_ready <= 1'b1;
      end else if (swap) begin
        shadow_ready <= 1'b0;
      end
      if (swap) begin
        swap_wait <= SWAP_WAIT;
      end else if (swap_wait != 3'd0) begin
        swap_wait <= swap_wait - 3'd1;
      end
    end
  end

  // SRAM pins
  always_comb begin
    ram_write = 1'b0;
    ram_enable = 4'b0000;
    ram_address = {read_slot, load_row, load_word[2]};
    if (write_query) begin
      ram_write = 1'b1;
      ram_enable = 4'b1111;
      ram_address = {write_slot, write_row, write_half};
    end else if (write_scale) begin
      ram_write = 1'b1;
      ram_enable[{write_slot[0], write_row[2]}] = 1'b1;
      ram_address = {5'b11110, write_slot[3:1]};
    end else if (load_read && load_word == 4'd8) begin
      ram_enable[{read_slot[0], load_row[2]}] = 1'b1;
      ram_address = {5'b11110, read_slot[3:1]};
    end else if (load_read) begin
      ram_enable[load_word[1:0]] = 1'b1;
    end
  end

  // The scale word comes on all four lanes of the bus, and only its own macro is enabled.
  assign ram_write_data = write_data;

  for (genvar i = 0; i < 4; i++) begin : lane
    sram_256x64 ram (
      .clk        (clk),
      .enable     (ram_enable[i]),
      .write      (ram_write),
      .address    (ram_address),
      .write_data (ram_write_data[64 * i +: 64]),
      .read_data  (ram_read_data[64 * i +: 64])
    );
  end

  // read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= load_read;
    end
  end

  always_ff @(posedge clk) begin
    if (load_read) begin
      fetch_slot <= read_slot[0];
      fetch_row <= load_row;
      fetch_word <= load_word;
    end
  end

  // word 8: scales, row position, document start and row valid
  assign row_position = {row_block, fetch_row};
  assign row_valid = ({1'b0, row_position} < seq_len);
  assign row_scale = ram_read_data[16 * {fetch_slot, fetch_row} +: 16];

  always_comb begin
    row_start = row_low;
    for (int j = 1; j < 8; j++) begin
      if (row_starts[j] && (3'(j) <= fetch_row)) begin
        row_start = {row_block, 3'(j)};
      end
    end
  end

  always_comb begin
    if (fetch_word == 4'd8) begin
      word = {15'd0, row_valid, row_start, row_position, row_scale};
    end else begin
      word = ram_read_data[64 * fetch_word[1:0] +: 64];
    end
  end

  // query load bus register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qload_valid <= '0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        qload_valid[t] <= fetch_valid && (fetch_row == 3'(t));
      end
    end
  end

  clock_gate qload_gate (
    .clk       (clk),
    .enable    (fetch_valid),
    .scan_en   (scan_en),
    .gated_clk (qload_clk)
  );

  always_ff @(posedge qload_clk) begin
    qload_index <= fetch_word;
    qload_data <= word;
  end

endmodule
