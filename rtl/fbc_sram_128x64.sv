// 128x64 SRAM wrapper
module fbc_sram_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        macro_clk;
  logic        read_q;
  logic [63:0] macro_rdata;

  // Clock the macro only in cycles that access it
  // The macro's view charges the power of its clock pin on every edge,
  // enabled or not, so an idle cycle would cost as much as an access.
  fbc_clock_gate u_macro_gate (
    .clk(clk),
    .enable(ce),
    .test_enable(scan_en),
    .gated_clk(macro_clk)
  );

  fakeram7_128x64 u_macro (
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
