// Cumulative-length table: one 256x32 SRAM, written by the fill and read by the search
module doc_table (
  input  logic        clk,

  input  logic        write,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,

  input  logic        read,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  // A table load and the document search never overlap, because the search of a
  // sequence starts only after its table record has been written.
  sram_256x32 ram (
    .clk        (clk),
    .enable     (write || read),
    .write      (write),
    .address    (write ? write_address : read_address),
    .write_data (write_data),
    .read_data  (read_data)
  );

endmodule
