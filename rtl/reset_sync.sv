// Reset synchronizer: asserts with the pin, releases on the second clock edge
module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic first_stage;

  // These are the only asynchronous-reset flops of the design. Every other register
  // takes sync_rst_n synchronously, because no ASAP7 scan flop has an asynchronous reset.
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      first_stage <= 1'b0;
      sync_rst_n <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      sync_rst_n <= first_stage;
    end
  end

endmodule
