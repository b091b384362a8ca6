// Key buffer: two chunk banks of four 256x64 and one 256x32 SRAM each, two key-block
// slots per bank (addresses 0-127 and 128-255). The stream reads bank 0 in phase 0
// and bank 1 in phase 1 at the same address, and the fill writes each bank in the
// other phase, so reads and writes never meet on a bank.
module key_buffer (
  input  logic         clk,
  input  logic         rst_n,

  output logic         phase,

  // stream reads, held for both phases of a key
  input  logic         read_valid,
  input  logic [7:0]   read_address,
  input  logic         read_first,
  input  logic         read_last,

  // fill writes, one chunk a cycle from the write bus
  input  logic         write0,
  input  logic         write1,
  input  logic [7:0]   write_address,
  input  logic [255:0] write_data,
  input  logic [24:0]  write_side,

  // read data, one chunk a cycle
  output logic         chunk0_out,
  output logic         chunk1_out,
  output logic         first_out,
  output logic         last_out,
  output logic [255:0] data0,
  output logic [255:0] data1,
  output logic [31:0]  side0,
  output logic [31:0]  side1
);

  logic        enable0;
  logic        enable1;
  logic [7:0]  address0;
  logic [7:0]  address1;
  logic [31:0] side_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // bank pins
  assign enable0 = (read_valid && !phase) || write0;
  assign enable1 = (read_valid && phase) || write1;
  assign address0 = write0 ? write_address : read_address;
  assign address1 = write1 ? write_address : read_address;
  assign side_word = {7'd0, write_side};

  // read pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk0_out <= 1'b0;
      chunk1_out <= 1'b0;
      first_out <= 1'b0;
      last_out <= 1'b0;
    end else begin
      chunk0_out <= read_valid && !phase;
      chunk1_out <= read_valid && phase;
      if (read_valid && !phase) begin
        first_out <= read_first;
        last_out <= read_last;
      end
    end
  end

  // bank 0, chunk 0 of every key
  for (genvar i = 0; i < 4; i++) begin : bank0_lane
    sram_256x64 ram (
      .clk        (clk),
      .enable     (enable0),
      .write      (write0),
      .address    (address0),
      .write_data (write_data[64 * i +: 64]),
      .read_data  (data0[64 * i +: 64])
    );
  end

  sram_256x32 bank0_side (
    .clk        (clk),
    .enable     (enable0),
    .write      (write0),
    .address    (address0),
    .write_data (side_word),
    .read_data  (side0)
  );

  // bank 1, chunk 1 of every key
  for (genvar i = 0; i < 4; i++) begin : bank1_lane
    sram_256x64 ram (
      .clk        (clk),
      .enable     (enable1),
      .write      (write1),
      .address    (address1),
      .write_data (write_data[64 * i +: 64]),
      .read_data  (data1[64 * i +: 64])
    );
  end

  sram_256x32 bank1_side (
    .clk        (clk),
    .enable     (enable1),
    .write      (write1),
    .address    (address1),
    .write_data (side_word),
    .read_data  (side1)
  );

endmodule
