// Ring register file: identity, softmax scale and status, on ring_clk
module ring_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // ring access
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,

  // status from the core, once a handshake, from registers of this clock
  input  logic        status_update,
  input  logic        status_busy,
  input  logic        status_error,
  input  logic [15:0] status_done,

  output logic [31:0] score_scale,
  output logic        settings_valid
);

  import attn_pkg::*;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_SCALE = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;

  logic        busy;
  logic        index_error;
  logic [15:0] completed;
  logic        scale_write;
  logic        scale_clk;

  assign scale_write = write && address == ADDRESS_SCALE;

  // the gate also opens in reset, which loads the default
  clock_gate scale_gate (
    .clk       (clk),
    .enable    (!rst_n || scale_write),
    .scan_en   (scan_en),
    .gated_clk (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    if (!rst_n) begin
      score_scale <= SCORE_SCALE_RESET;
    end else begin
      score_scale <= write_data;
    end
  end

  // An error reported by the core in the cycle of a clearing write stays set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      index_error <= 1'b0;
      completed <= '0;
      settings_valid <= 1'b0;
    end else begin
      if (scale_write) begin
        settings_valid <= 1'b1;
      end
      if (status_update) begin
        busy <= status_busy;
        completed <= completed + status_done;
      end
      if (status_update && status_error) begin
        index_error <= 1'b1;
      end else if (write && address == ADDRESS_STATUS && write_data[1]) begin
        index_error <= 1'b0;
      end
    end
  end

  always_comb begin
    case (address)
      ADDRESS_ID: read_data = ENGINE_ID;
      ADDRESS_SCALE: read_data = score_scale;
      ADDRESS_STATUS: read_data = {completed, 13'd0, settings_valid, index_error, busy};
      default: read_data = '0;
    endcase
  end

endmodule
