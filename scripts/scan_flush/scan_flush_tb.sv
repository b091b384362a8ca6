`timescale 1ns/1ps
// Scan flush of a placed netlist: a pattern with a marker through every chain
module scan_flush_tb;

`ifdef SCAN_FLUSH_TOP
  localparam int PORTS = 24;
`else
  localparam int PORTS = 2;
`endif

  // The pattern is 0011 repeated, with a marker of seven ones and a zero from bit
  // MARKER on, so that a chain one stage short or long can't match it. Only the first
  // MARKER + TAIL bits come out while the flush runs, and the bits after them are held
  // at zero, since every toggle in the chain costs simulation time in the logic behind it.
  localparam int MARKER = 12;
  localparam int TAIL = 48;

  reg               clk = 1'b0;
  reg               scan_en = 1'b1;
  reg  [PORTS-1:0]  scan_in = '0;
  wire [PORTS-1:0]  scan_out;

`ifdef SCAN_FLUSH_TOP
  // shift mode runs both clocks together
  attn_engine dut (
    .core_clk       (clk),
    .core_rst_n     (1'b0),
    .ring_clk       (clk),
    .ring_rst_n     (1'b0),
    .fill_tvalid    (1'b0),
    .fill_tdata     (512'b0),
    .fill_tuser     (64'b0),
    .fill_tlast     (1'b0),
    .fill_req_ready (1'b0),
    .desc_valid     (1'b0),
    .desc_data      (64'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'b0),
    .stat_ready     (1'b0),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  score_tile dut (
    .core_clk    (clk),
    .rst_n       (1'b0),
    .score_scale (32'b0),
    .key_valid   (1'b0),
    .key_chunk   (1'b0),
    .key_data    (256'b0),
    .key_scale   (8'b0),
    .key_pos     (16'b0),
    .key_flag    (1'b0),
    .key_first   (1'b0),
    .key_last    (1'b0),
    .qload_valid (1'b0),
    .qload_index (4'b0),
    .qload_data  (64'b0),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  always #2.5 clk = ~clk;

  // chains to flush, from the table written by chains.py
  integer chain_count = 0;
  integer chain_index [PORTS];
  integer chain_length [PORTS];
  integer chain_inverted [PORTS];
  integer chain_errors [PORTS];
  integer chain_first_error [PORTS];
  integer cycles = 0;

  function automatic logic pattern(input integer bit_number);
    if (bit_number >= MARKER + TAIL) begin
      return 1'b0;
    end
    if (bit_number >= MARKER && bit_number < MARKER + 7) begin
      return 1'b1;
    end
    if (bit_number == MARKER + 7) begin
      return 1'b0;
    end
    return bit_number % 4 >= 2;
  endfunction

  initial begin
    string table_path;
    integer file;
    integer index;
    integer length;
    integer inverted;
    integer longest = 0;
    integer failed = 0;
    logic expected;
    logic seen;

    if (!$value$plusargs("chains=%s", table_path)) begin
      $display("scan-flush FAIL: no +chains table");
      $finish;
    end
    file = $fopen(table_path, "r");
    if (file == 0) begin
      $display("scan-flush FAIL: can't read %0s", table_path);
      $finish;
    end
    while ($fscanf(file, "%d %d %d", index, length, inverted) == 3) begin
      chain_index[chain_count] = index;
      chain_length[chain_count] = length;
      chain_inverted[chain_count] = inverted;
      chain_errors[chain_count] = 0;
      chain_first_error[chain_count] = -1;
      longest = (length > longest) ? length : longest;
      chain_count = chain_count + 1;
    end
    $fclose(file);
    if (chain_count == 0) begin
      $display("scan-flush FAIL: the chain table is empty");
      $finish;
    end

    // Bit k goes in before edge k + 1, so after edge k + L it is at scan_out.
    for (cycles = 0; cycles < longest + MARKER + TAIL; cycles = cycles + 1) begin
      @(negedge clk);
      for (integer chain = 0; chain < chain_count; chain = chain + 1) begin
        length = chain_length[chain];
        if (cycles >= length && cycles < length + MARKER + TAIL) begin
          expected = pattern(cycles - length) ^ chain_inverted[chain][0];
          seen = scan_out[chain_index[chain]];
          if (seen !== expected) begin
            if (chain_errors[chain] == 0) begin
              chain_first_error[chain] = cycles;
            end
            chain_errors[chain] = chain_errors[chain] + 1;
          end
        end
        scan_in[chain_index[chain]] = pattern(cycles);
      end
    end

    for (integer chain = 0; chain < chain_count; chain = chain + 1) begin
      if (chain_errors[chain] == 0) begin
        $display("scan-flush: chain %0d passed, %0d flops", chain_index[chain], chain_length[chain]);
      end else begin
        failed = failed + 1;
        $display("scan-flush: chain %0d failed, %0d flops, %0d of %0d bits wrong from cycle %0d",
                 chain_index[chain], chain_length[chain], chain_errors[chain], MARKER + TAIL,
                 chain_first_error[chain]);
      end
    end
    if (failed == 0) begin
      $display("scan-flush PASS: chains %0d, longest %0d flops", chain_count, longest);
    end else begin
      $display("scan-flush FAIL: %0d of %0d chains wrong", failed, chain_count);
    end
    $finish;
  end

endmodule
