// Key spine: the key-buffer output register and one column register per tile column
module key_broadcast (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // key buffer read data
  input  logic         chunk0_in,
  input  logic         chunk1_in,
  input  logic         first_in,
  input  logic         last_in,
  input  logic [255:0] data0,
  input  logic [255:0] data1,
  input  logic [31:0]  side0,
  input  logic [31:0]  side1,

  // one bus per tile column, tiles c and c + 4 share column c
  output logic [3:0]       key_valid,
  output logic [3:0]       key_chunk,
  output logic [3:0]       key_first,
  output logic [3:0]       key_last,
  output logic [3:0][255:0] key_data,
  output logic [3:0][7:0]  key_scale,
  output logic [3:0][15:0] key_pos,
  output logic [3:0]       key_flag
);

  // key-buffer output register
  logic         out_valid;
  logic         out_chunk;
  logic         out_first;
  logic         out_last;
  logic [255:0] out_data;
  logic [7:0]   out_scale;
  logic [15:0]  out_pos;
  logic         out_flag;
  logic         out_clk;

  // At 16 lanes chunk 1 reaches the tiles two cycles after chunk 0. It is taken into the
  // data register in the cycle after chunk 0, as at 32 lanes, since the fill may write its
  // bank in the next cycle, and marked valid one cycle later, when the column registers
  // take it. The data register still holds it then, because the next key is read four
  // cycles after this one.
  if (attn_pkg::KEY_CYCLES == 2) begin : g_chunk1_direct
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
        out_chunk <= 1'b0;
        out_first <= 1'b0;
        out_last <= 1'b0;
      end else begin
        out_valid <= chunk0_in || chunk1_in;
        out_chunk <= chunk1_in;
        out_first <= first_in;
        out_last <= last_in;
      end
    end
  end else begin : g_chunk1_late
    logic chunk1_late;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        chunk1_late <= 1'b0;
        out_valid <= 1'b0;
        out_chunk <= 1'b0;
        out_first <= 1'b0;
        out_last <= 1'b0;
      end else begin
        chunk1_late <= chunk1_in;
        out_valid <= chunk0_in || chunk1_late;
        out_chunk <= chunk1_late;
        out_first <= first_in;
        out_last <= last_in;
      end
    end
  end

  clock_gate out_gate (
    .clk       (clk),
    .enable    (chunk0_in || chunk1_in),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (chunk1_in) begin
      out_data <= data1;
      out_scale <= side1[7:0];
      out_pos <= side1[23:8];
      out_flag <= side1[24];
    end else begin
      out_data <= data0;
      out_scale <= side0[7:0];
      out_pos <= side0[23:8];
      out_flag <= side0[24];
    end
  end

  // column registers
  for (genvar c = 0; c < 4; c++) begin : column
    logic         column_clk;
    logic         valid;
    logic         chunk;
    logic         first;
    logic         last;
    logic [255:0] data;
    logic [7:0]   scale;
    logic [15:0]  pos;
    logic         flag;

    // Each column keeps its own copy. Merged, one flop drove all eight tiles' row
    // control and missed setup in the flat timing across both levels.
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
        chunk <= 1'b0;
        first <= 1'b0;
        last <= 1'b0;
      end else begin
        valid <= out_valid;
        chunk <= out_chunk;
        first <= out_first;
        last <= out_last;
      end
    end

    clock_gate gate (
      .clk       (clk),
      .enable    (out_valid),
      .scan_en   (scan_en),
      .gated_clk (column_clk)
    );

    always_ff @(posedge column_clk) begin
      data <= out_data;
      scale <= out_scale;
      pos <= out_pos;
      flag <= out_flag;
    end

    assign key_valid[c] = valid;
    assign key_chunk[c] = chunk;
    assign key_first[c] = first;
    assign key_last[c] = last;
    assign key_data[c] = data;
    assign key_scale[c] = scale;
    assign key_pos[c] = pos;
    assign key_flag[c] = flag;
  end

endmodule
