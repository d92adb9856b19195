// 256x128 SRAM wrapper
module fbc_sram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic         read_q;
  logic [127:0] macro_rdata;

  fakeram_256x128 u_macro (
    .clk(clk),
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
