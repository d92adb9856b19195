// APB master and register model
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

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] CMD = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] BODY_BASE_LO = 12'h010;
  localparam logic [11:0] BODY_BASE_HI = 12'h014;
  localparam logic [11:0] HDR_BASE_LO = 12'h018;
  localparam logic [11:0] HDR_BASE_HI = 12'h01C;
  localparam logic [11:0] ID = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h4642_4301;

  // Settings, written by the test
  int unsigned rng = 32'hC2B2_AE35;
  int wait_states = 1;

  // Software copy of the registers
  logic [31:0] reg_ctrl = 0;
  logic [31:0] reg_body_lo = 0;
  logic [31:0] reg_body_hi = 0;
  logic [31:0] reg_hdr_lo = 0;
  logic [31:0] reg_hdr_hi = 0;
  realtime closed_from = 0;

  // Base writes that the software copy takes only at release_bases(), while hold_bases is set
  bit hold_bases = 0;
  logic [31:0] next_bases [4] = '{default: 0};

  // Transfers asked for by the test, and their results
  logic op_write [$];
  logic [11:0] op_addr [$];
  logic [31:0] op_data [$];
  int submitted = 0;
  int finished = 0;
  logic [31:0] results [int];

  bit after_reset = 0;
  int reset_cycles = 0;

  function automatic int unsigned random();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic bit mapped(input logic [11:0] addr);
    return addr inside {CTRL, CMD, STATUS, BODY_BASE_LO, BODY_BASE_HI, HDR_BASE_LO, HDR_BASE_HI, ID};
  endfunction

  function automatic bit base_reg(input logic [11:0] addr);
    return addr inside {BODY_BASE_LO, BODY_BASE_HI, HDR_BASE_LO, HDR_BASE_HI};
  endfunction

  // Queue a transfer and return its ticket; setting ENABLE counts from the request
  function automatic int submit(input logic write, input logic [11:0] addr, input logic [31:0] data);
    op_write.push_back(write);
    op_addr.push_back(addr);
    op_data.push_back(data);
    if (write && addr == CTRL && data[0])
      reg_ctrl = 32'd1;
    submitted++;
    return submitted - 1;
  endfunction

  function automatic logic [31:0] result(input int ticket);
    logic [31:0] data;
    data = results[ticket];
    results.delete(ticket);
    return data;
  endfunction

  function automatic void release_bases();
    hold_bases = 0;
    {reg_body_lo, reg_body_hi, reg_hdr_lo, reg_hdr_hi} = {next_bases[0], next_bases[1], next_bases[2], next_bases[3]};
  endfunction

  // Compare an answer with the register map and update the software copy
  function automatic void check(input logic write, input logic [11:0] addr, input logic [31:0] data,
                                input logic [31:0] rdata, input logic error);
    logic [31:0] expected;
    bit refused;
    if (write) begin
      refused = !mapped(addr) || (base_reg(addr) && reg_ctrl[0]);
      if (addr == STATUS || addr == ID)
        refused = error;
      if (error !== refused)
        fbc_tb.fail($sformatf("apb: write %h to %h answered PSLVERR %b, expected %b", data, addr, error, refused));
      if (!refused)
        case (addr)
          CTRL: begin
            if (!data[0])
              closed_from = $realtime + 300.0;
            reg_ctrl = {31'd0, data[0]};
          end
          BODY_BASE_LO: next_bases[0] = data & 32'hFFFF_FC00;
          BODY_BASE_HI: next_bases[1] = data & 32'h0000_00FF;
          HDR_BASE_LO: next_bases[2] = data & 32'hFFFF_FFF0;
          HDR_BASE_HI: next_bases[3] = data & 32'h0000_00FF;
          default: ;
        endcase
      if (!hold_bases)
        release_bases();
    end else begin
      if (error !== !mapped(addr))
        fbc_tb.fail($sformatf("apb: read of %h answered PSLVERR %b", addr, error));
      case (addr)
        CTRL: expected = reg_ctrl;
        CMD: expected = 0;
        BODY_BASE_LO: expected = reg_body_lo;
        BODY_BASE_HI: expected = reg_body_hi;
        HDR_BASE_LO: expected = reg_hdr_lo;
        HDR_BASE_HI: expected = reg_hdr_hi;
        ID: expected = ID_VALUE;
        STATUS: expected = rdata & 32'h0000_01FF;
        default: expected = 0;
      endcase
      if (rdata !== expected)
        fbc_tb.fail($sformatf("apb: register %h reads %h, expected %h", addr, rdata, expected));
    end
  endfunction

  // Registers return to their reset values with presetn; the ports close one transfer after it ends
  always @(negedge presetn) begin
    reg_ctrl = 0;
    reg_body_lo = 0;
    reg_body_hi = 0;
    reg_hdr_lo = 0;
    reg_hdr_hi = 0;
    next_bases = '{default: 0};
    closed_from = 1.0e15;
  end

  always @(posedge presetn)
    closed_from = $realtime + 150.0;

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

  // Run the queued transfers; the first one after a reset may wait while the slave leaves reset
  initial begin
    logic write;
    logic [11:0] addr;
    logic [31:0] data;
    int waits;
    bit relaxed;

    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = '0;
    pwdata = '0;
    forever begin
      @(posedge pclk);
      if (op_addr.size() > 0) begin
        write = op_write.pop_front();
        addr = op_addr.pop_front();
        data = op_data.pop_front();
        relaxed = after_reset || !presetn;

        // Drive at the falling edge, since Verilator runs a nonblocking
        // assignment in this block as a blocking one, and a change at the
        // rising edge reaches some flops in that cycle and others in the next
        @(negedge pclk);
        psel = 1;
        penable = 0;
        pwrite = write;
        paddr = addr;
        pwdata = write ? data : random();

        @(posedge pclk);
        @(negedge pclk);
        penable = 1;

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
        check(write, addr, data, prdata, pslverr);
        results[finished] = prdata;
        finished++;

        @(negedge pclk);
        psel = 0;
        penable = 0;
        paddr = 12'(random());
        pwdata = random();
        pwrite = 1'(random());
      end
    end
  end

endmodule
