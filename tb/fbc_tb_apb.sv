// APB master
`timescale 1ns/1ps

module fbc_tb_apb (
  input  logic         pclk,
  input  logic         presetn,

  output logic         psel,
  output logic         penable,
  output logic         pwrite,
  output logic [11:0]  paddr,
  output logic [31:0]  pwdata,
  input  logic [31:0]  prdata,
  input  logic         pready,
  input  logic         pslverr
);

  localparam int RESET_GRACE = 3;
  localparam int WAIT_LIMIT = 16;

  // Settings, written by the test
  int unsigned rng = 32'hC2B2_AE35;
  int wait_states = 0;

  bit busy;
  bit after_reset;
  int reset_cycles;
  int transfers;

  function automatic int unsigned random();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  initial begin
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = '0;
    pwdata = '0;
    busy = 0;
    after_reset = 0;
    reset_cycles = 0;
    transfers = 0;
  end

  // Check that the slave answers nothing while its logic is in reset
  always @(posedge pclk) begin
    if (!presetn) begin
      reset_cycles = reset_cycles + 1;
      after_reset = 1;
      if (reset_cycles >= RESET_GRACE && pready !== 1'b0)
        fbc_tb.fail("apb: PREADY high during reset");
    end else
      reset_cycles = 0;
  end

  // Run one transfer; the first one after a reset may wait while the slave leaves reset
  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] data,
                          output logic [31:0] rdata, output logic error);
    int waits;
    bit relaxed;

    while (busy)
      @(posedge pclk);
    busy = 1;

    @(posedge pclk);
    relaxed = after_reset || !presetn;
    psel <= 1;
    penable <= 0;
    pwrite <= write;
    paddr <= addr;
    pwdata <= write ? data : random();

    @(posedge pclk);
    penable <= 1;

    waits = 0;
    @(posedge pclk);
    while (pready !== 1'b1) begin
      waits++;
      if (!presetn)
        relaxed = 1;
      if (waits > WAIT_LIMIT && presetn) begin
        fbc_tb.fail($sformatf("apb: no PREADY after %0d cycles at %h", waits, addr));
        break;
      end
      @(posedge pclk);
    end
    if (!relaxed && waits != wait_states)
      fbc_tb.fail($sformatf("apb: %0d wait states at %h, expected %0d", waits, addr, wait_states));
    if (presetn)
      after_reset = 0;
    rdata = prdata;
    error = pslverr;
    transfers++;

    psel <= 0;
    penable <= 0;
    paddr <= 12'(random());
    pwdata <= random();
    pwrite <= 1'(random());
    busy = 0;
  endtask

endmodule
