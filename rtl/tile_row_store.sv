// Shadow and active query row of a score tile
module tile_row_store
  import attn_pkg::*;
(
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       load_valid,
  input  logic [3:0]                 load_index,
  input  logic [63:0]                load_data,
  input  logic                       swap,
  output logic [HEAD_ELEMENTS*8-1:0] elements,
  output logic [7:0]                 scale_low,
  output logic [7:0]                 scale_high,
  output logic [15:0]                position,
  output logic [15:0]                document_start,
  output logic                       row_valid
);

  // shadow row, written a word at a time straight from the query bus
  logic [HEAD_ELEMENTS*8-1:0] shadow_elements;
  logic [48:0]                shadow_tail;

  for (genvar word = 0; word < ROW_WORDS; word++) begin : g_word
    logic word_clk;

    clock_gate word_gate (
      .clk       (clk),
      .enable    (load_valid && (load_index == 4'(word))),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    if (word < ROW_WORDS - 1) begin : g_data
      logic [63:0] stored;

      always_ff @(posedge word_clk) begin
        stored <= load_data;
      end

      assign shadow_elements[64*word +: 64] = stored;
    end else begin : g_tail
      always_ff @(posedge word_clk) begin
        shadow_tail <= load_data[48:0];
      end
    end
  end

  // active row, taken from the shadow row at the swap
  logic active_clk;

  clock_gate active_gate (
    .clk       (clk),
    .enable    (swap),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk) begin
    elements <= shadow_elements;
    scale_low <= shadow_tail[7:0];
    scale_high <= shadow_tail[15:8];
    position <= shadow_tail[31:16];
    document_start <= shadow_tail[47:32];
    row_valid <= shadow_tail[48];
  end

endmodule
