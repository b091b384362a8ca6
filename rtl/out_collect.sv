// East port: P beat register, P tag stages, and the 16-entry statistics FIFO of two
// blocks of eight rows behind its output register
module out_collect (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // tile outputs
  input  logic [7:0]     tile_valid,
  input  logic [7:0]     tile_stat,
  input  logic [511:0]   tile_data,

  // P tags from the issue
  input  logic           tag_valid,
  input  logic [12:0]    tag_query_block,
  input  logic [15:0]    tag_key_start,
  input  logic [7:0]     tag_key_count,
  input  logic           tag_first,
  input  logic           tag_last,

  // P port
  output logic           p_valid,
  output logic [255:0]   p_data,
  output logic           p_tag_valid,
  output logic [12:0]    p_tag_query_block,
  output logic [15:0]    p_tag_key_start,
  output logic [7:0]     p_tag_key_count,
  output logic           p_tag_first,
  output logic           p_tag_last,

  // statistics port
  output logic           stat_valid,
  input  logic           stat_ready,
  output logic [63:0]    stat_data,

  output logic           stat_taken
);

  import attn_pkg::*;

  // The issue registers a tag one edge before the key buffer samples the pair's first
  // key, and the port shows it 16 cycles before that key's P beat.
  localparam int TAG_LEAD = 16;
  localparam int TAG_STAGES = TILE_LATENCY + 4 - TAG_LEAD + 1;
  localparam int TAG_HOPS = (TAG_STAGES - 1) / 2;
  localparam int TAG_BITS = 39;

  logic       p_valid_q;
  logic       p_clk;

  logic [TAG_STAGES-1:0]           tag_delay;
  logic [TAG_HOPS:0][TAG_BITS-1:0] tag_hop;
  logic                            tag_port_clk;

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

  // P tags
  // Tags are at least two cycles apart, because every pair streams at least one key.
  // Only the valid bit steps every cycle, and the fields move in hops of two cycles,
  // each hop loaded before the one behind it can change.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_delay <= '0;
    end else begin
      tag_delay <= {tag_delay[TAG_STAGES-2:0], tag_valid};
    end
  end

  assign tag_hop[0] = {tag_last, tag_first, tag_key_count, tag_key_start, tag_query_block};

  for (genvar h = 1; h <= TAG_HOPS; h++) begin : tag_stage
    logic                hop_clk;
    logic [TAG_BITS-1:0] held;

    clock_gate gate (
      .clk       (clk),
      .enable    (tag_delay[2 * h - 2]),
      .scan_en   (scan_en),
      .gated_clk (hop_clk)
    );

    always_ff @(posedge hop_clk) begin
      held <= tag_hop[h - 1];
    end

    assign tag_hop[h] = held;
  end

  clock_gate tag_port_gate (
    .clk       (clk),
    .enable    (tag_delay[TAG_STAGES-2]),
    .scan_en   (scan_en),
    .gated_clk (tag_port_clk)
  );

  always_ff @(posedge tag_port_clk) begin
    p_tag_query_block <= tag_hop[TAG_HOPS][12:0];
    p_tag_key_start <= tag_hop[TAG_HOPS][28:13];
    p_tag_key_count <= tag_hop[TAG_HOPS][36:29];
    p_tag_first <= tag_hop[TAG_HOPS][37];
    p_tag_last <= tag_hop[TAG_HOPS][38];
  end

  assign p_tag_valid = tag_delay[TAG_STAGES-1] && rst_n;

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
