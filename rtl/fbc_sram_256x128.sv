// 256x128 SRAM wrapper
module fbc_sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic         macro_clk;
  logic         read_q;
  logic [127:0] macro_rdata;

  // Clock the macro only in cycles that access it
  // The macro's view charges the power of its clock pin on every edge,
  // enabled or not, so an idle cycle would cost as much as an access.
  fbc_clock_gate u_macro_gate (
    .clk(clk),
    .enable(ce),
    .test_enable(scan_en),
    .gated_clk(macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk(macro_clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(macro_rdata)
  );

  // Mark the cycle after a read
  always_ff @(posedge clk) begin
    read_q <= ce & ~we;
  end

  // Register the macro output only after a read, so rdata holds until the next one
  always_ff @(posedge clk) begin
    if (read_q) begin
      rdata <= macro_rdata;
    end
  end

endmodule
