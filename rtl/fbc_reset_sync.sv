// Reset synchronizer
module fbc_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);

  logic meta_q;

  // The scan flops have no asynchronous reset, so the pin is sampled
  // like any other asynchronous input and both edges take two cycles.
  always_ff @(posedge clk) begin
    meta_q <= async_rst_n;
    rst_n <= meta_q;
  end

endmodule
