// East port: P beat register, and the 16-entry statistics FIFO of two blocks of eight
// rows behind its output register
module out_collect (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // tile outputs
  input  logic [7:0]     tile_valid,
  input  logic [7:0]     tile_stat,
  input  logic [511:0]   tile_data,

  // P port
  output logic           p_valid,
  output logic [255:0]   p_data,

  // statistics port
  output logic           stat_valid,
  input  logic           stat_ready,
  output logic [63:0]    stat_data,

  output logic           stat_taken
);

  logic       p_valid_q;
  logic       p_clk;

  logic [1:0]    block_full;
  logic          write_block;
  logic          read_block;
  logic [2:0]    read_row;
  logic [1023:0] rows;
  logic          fifo_valid;
  logic          stat_load;
  logic          pop;
  logic          stat_valid_q;
  logic          stat_clk;
  logic          handshake;

  // P register. Every tile sees the same keys on the same cycles, so tile 0 stands
  // for all eight in the valid and statistics strobes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_valid_q <= 1'b0;
    end else begin
      p_valid_q <= tile_valid[0];
    end
  end

  clock_gate p_gate (
    .clk       (clk),
    .enable    (tile_valid[0]),
    .scan_en   (scan_en),
    .gated_clk (p_clk)
  );

  always_ff @(posedge p_clk) begin
    for (int t = 0; t < 8; t++) begin
      p_data[16 * t +: 16] <= tile_data[64 * t +: 16];
      p_data[128 + 16 * t +: 16] <= tile_data[64 * t + 16 +: 16];
    end
  end

  assign p_valid = p_valid_q && rst_n;

  // statistics FIFO
  for (genvar b = 0; b < 2; b++) begin : stat_block
    logic block_clk;

    clock_gate gate (
      .clk       (clk),
      .enable    (tile_stat[0] && (write_block == 1'(b))),
      .scan_en   (scan_en),
      .gated_clk (block_clk)
    );

    logic [511:0] stored;

    always_ff @(posedge block_clk) begin
      stored <= tile_data;
    end

    assign rows[512 * b +: 512] = stored;
  end

  // The output register takes the next row whenever it is empty or being taken, so
  // stat_valid and stat_data leave from registers and stat_ready only reaches the
  // pop and this load.
  assign fifo_valid = block_full[read_block];
  assign stat_load = !stat_valid_q || stat_ready;
  assign pop = fifo_valid && stat_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_full <= '0;
      write_block <= 1'b0;
      read_block <= 1'b0;
      read_row <= '0;
      stat_valid_q <= 1'b0;
      stat_taken <= 1'b0;
    end else begin
      stat_taken <= handshake;
      if (stat_load) begin
        stat_valid_q <= fifo_valid;
      end
      if (tile_stat[0]) begin
        write_block <= !write_block;
      end
      if (pop) begin
        read_row <= read_row + 3'd1;
        if (read_row == 3'd7) begin
          read_block <= !read_block;
        end
      end
      for (int b = 0; b < 2; b++) begin
        if (tile_stat[0] && write_block == 1'(b)) begin
          block_full[b] <= 1'b1;
        end else if (pop && read_row == 3'd7 && read_block == 1'(b)) begin
          block_full[b] <= 1'b0;
        end
      end
    end
  end

  // statistics output register
  clock_gate stat_gate (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (stat_clk)
  );

  always_ff @(posedge stat_clk) begin
    stat_data <= rows[64 * {read_block, read_row} +: 64];
  end

  assign stat_valid = stat_valid_q && rst_n;
  assign handshake = stat_valid && stat_ready;

endmodule
