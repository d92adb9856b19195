// Scan shift through every chain
`timescale 1ns/1ps

module scan_shift_tb;

  // Chain lengths and inversions, traced from the netlist
  `include "chains.svh"

  localparam int PATTERN = 96;
  localparam int CYCLES = LONGEST + PATTERN;

  // Both clocks shift at 100 MHz
  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic [CHAINS-1:0] scan_in = 'x;
  wire  [CHAINS-1:0] scan_out;

`ifdef TOP_LEVEL
  fbc dut (
    .clk(clk),
    .pclk(clk),
    .rst_n(1'b0),
    .presetn(1'b0),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pix_valid(1'b0),
    .pix_data(128'd0),
    .pix_tile(16'd0),
    .tex0_req_valid(1'b0),
    .tex0_req_tile(16'd0),
    .tex0_req_sub(2'd0),
    .tex0_pix_ready(1'b0),
    .tex1_req_valid(1'b0),
    .tex1_req_tile(16'd0),
    .tex1_req_sub(2'd0),
    .tex1_pix_ready(1'b0),
    .axi_awready(1'b0),
    .axi_wready(1'b0),
    .axi_bid(4'd0),
    .axi_bresp(2'd0),
    .axi_bvalid(1'b0),
    .axi_arready(1'b0),
    .axi_rid(4'd0),
    .axi_rdata(128'd0),
    .axi_rresp(2'd0),
    .axi_rlast(1'b0),
    .axi_rvalid(1'b0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .pwr_req(1'b0)
  );
`else
  fbc_enc dut (
    .clk(clk),
    .rst_n(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pix_valid(1'b0),
    .pix_data(128'd0),
    .pix_tile(16'd0),
    .tile_hold(1'b1),
    .cfg_body_base(30'd0),
    .cfg_hdr_base(36'd0),
    .cd_ready(1'b0)
  );
`endif

  // A different pseudo-random bit sequence for each chain
  function automatic bit pattern_bit(input int chain, input int cycle);
    int unsigned value;
    value = (cycle + 1) * 32'h9E37_79B9 ^ (chain + 1) * 32'h85EB_CA6B;
    value ^= value >> 15;
    value *= 32'h2C1B_3C6D;
    value ^= value >> 12;
    return value[7];
  endfunction

  int first_known [0:CHAINS-1];
  int mismatches [0:CHAINS-1];
  int compared [0:CHAINS-1];

  initial begin
    int errors;
    $timeformat(-9, 1, " ns", 10);
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_known[chain] = -1;
      mismatches[chain] = 0;
      compared[chain] = 0;
    end
    $display("scan shift: %0d chains, longest %0d flops, %0d cycles", CHAINS, LONGEST, CYCLES);

    // Drive bit t before rising edge t, and read each output before the next edge.
    // A chain of n flops returns bit t after edge t+n-1, and is unknown before,
    // because every flop starts unknown.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      @(posedge clk);
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        int sent;
        length = chain_length(chain);
        sent = cycle - length + 1;
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = cycle;
        end
        if (sent >= 0 && sent < PATTERN + LONGEST - length) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern_bit(chain, sent) ^ chain_inverts(chain))) begin
            if (mismatches[chain] < 3) begin
              $display("scan shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], pattern_bit(chain, sent) ^ chain_inverts(chain));
            end
            mismatches[chain]++;
          end
        end
      end
      if (cycle % 500 == 0) begin
        $display("scan shift: %t cycle %0d", $realtime, cycle);
      end
    end

    // Judge each chain
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      length = chain_length(chain);
      $display("scan shift: chain %0d: %0d flops, first known after edge %0d, %0d of %0d bits wrong",
               chain, length, first_known[chain], mismatches[chain], compared[chain]);
      if (first_known[chain] != length - 1) begin
        $display("scan shift: chain %0d ERROR first known after edge %0d, expected %0d", chain,
                 first_known[chain], length - 1);
        errors++;
      end
      if (mismatches[chain] != 0 || compared[chain] < PATTERN) begin
        errors++;
      end
    end
    $display("scan shift: %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
