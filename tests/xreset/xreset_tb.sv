// X after reset
`timescale 1ns/1ps

module xreset_tb;

  localparam int RESET_CLK_CYCLES = 64;
  localparam int RESET_PCLK_CYCLES = 4;
  localparam int TAG_CLEAR_CYCLES = 256;
  localparam int POWER_UP_LIMIT = 40;
  localparam int REQUEST_CYCLE = 32;
  localparam int RUN_CYCLES = 1500;
  localparam int SUB_PIXELS = 64;

  // Clocks, clk at 0.937 ns and pclk at 10 ns
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always begin
    #0.469 clk = 1'b1;
    #0.468 clk = 1'b0;
  end

  always #5 pclk = ~pclk;

  // Inputs, all at idle
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic         pix_valid = 1'b0;
  logic [127:0] pix_data = '0;
  logic [15:0]  pix_tile = '0;
  logic         tex0_req_valid = 1'b0;
  logic [15:0]  tex0_req_tile = '0;
  logic [1:0]   tex0_req_sub = '0;
  logic         tex0_pix_ready = 1'b1;
  logic         tex1_req_valid = 1'b0;
  logic [15:0]  tex1_req_tile = '0;
  logic [1:0]   tex1_req_sub = '0;
  logic         tex1_pix_ready = 1'b1;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic         pwr_req = 1'b0;

  // Outputs
  wire [7:0]   scan_out;
  wire         pix_ready;
  wire         tex0_req_ready;
  wire         tex0_pix_valid;
  wire [31:0]  tex0_pix_data;
  wire         tex1_req_ready;
  wire         tex1_pix_valid;
  wire [31:0]  tex1_pix_data;
  wire [3:0]   axi_awid;
  wire [39:0]  axi_awaddr;
  wire [7:0]   axi_awlen;
  wire [2:0]   axi_awsize;
  wire [1:0]   axi_awburst;
  wire         axi_awlock;
  wire [3:0]   axi_awcache;
  wire [2:0]   axi_awprot;
  wire         axi_awvalid;
  wire         axi_awready;
  wire [127:0] axi_wdata;
  wire [15:0]  axi_wstrb;
  wire         axi_wlast;
  wire         axi_wvalid;
  wire         axi_wready;
  wire [3:0]   axi_bid;
  wire [1:0]   axi_bresp;
  wire         axi_bvalid;
  wire         axi_bready;
  wire [3:0]   axi_arid;
  wire [39:0]  axi_araddr;
  wire [7:0]   axi_arlen;
  wire [2:0]   axi_arsize;
  wire [1:0]   axi_arburst;
  wire         axi_arlock;
  wire [3:0]   axi_arcache;
  wire [2:0]   axi_arprot;
  wire         axi_arvalid;
  wire         axi_arready;
  wire [3:0]   axi_rid;
  wire [127:0] axi_rdata;
  wire [1:0]   axi_rresp;
  wire         axi_rlast;
  wire         axi_rvalid;
  wire         axi_rready;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         pwr_ack;

  fbc dut (.*);

  check_axi_memory u_memory (
    .clk(clk),
    .rst_n(rst_n),
    .awid(axi_awid),
    .awaddr(axi_awaddr),
    .awlen(axi_awlen),
    .awvalid(axi_awvalid),
    .awready(axi_awready),
    .wdata(axi_wdata),
    .wstrb(axi_wstrb),
    .wlast(axi_wlast),
    .wvalid(axi_wvalid),
    .wready(axi_wready),
    .bid(axi_bid),
    .bresp(axi_bresp),
    .bvalid(axi_bvalid),
    .bready(axi_bready),
    .arid(axi_arid),
    .araddr(axi_araddr),
    .arlen(axi_arlen),
    .arvalid(axi_arvalid),
    .arready(axi_arready),
    .rid(axi_rid),
    .rdata(axi_rdata),
    .rresp(axi_rresp),
    .rlast(axi_rlast),
    .rvalid(axi_rvalid),
    .rready(axi_rready)
  );

  // Unknown counts, one slot per checked output
  // Control outputs must always be known, and data outputs whenever their
  // valid is 1. Data registers without reset may hold X while not valid,
  // which is only reported.
  typedef enum int {CONTROL, DATA, IDLE_DATA} kind_t;
  localparam int CHECKS = 40;
  int unknown_cycles [0:CHECKS-1];
  string check_name [0:CHECKS-1];
  kind_t check_kind [0:CHECKS-1];
  int errors = 0;

  initial begin
    for (int i = 0; i < CHECKS; i++) begin
      unknown_cycles[i] = 0;
      check_name[i] = "";
      check_kind[i] = CONTROL;
    end
  end

  // Note an unknown output, printing its first appearance
  task automatic check(input int index, input string name, input kind_t kind, input logic [127:0] value);
    check_name[index] = name;
    check_kind[index] = kind;
    if ($isunknown(value)) begin
      if (unknown_cycles[index] == 0) begin
        $display("xreset: %t %s %s is unknown (%h)", $realtime,
                 kind == CONTROL ? "control output" : kind == DATA ? "valid data output" : "idle data output",
                 name, value);
      end
      unknown_cycles[index]++;
    end
  endtask

  // Check the clk outputs at each falling edge once rst_n is released
  bit clk_checking = 1'b0;
  bit pclk_checking = 1'b0;
  int clk_checks = 0;
  int pclk_checks = 0;

  always @(negedge clk) begin
    if (clk_checking) begin
      clk_checks++;
      check(0, "pix_ready", CONTROL, pix_ready);
      check(1, "tex0_req_ready", CONTROL, tex0_req_ready);
      check(2, "tex0_pix_valid", CONTROL, tex0_pix_valid);
      check(3, "tex1_req_ready", CONTROL, tex1_req_ready);
      check(4, "tex1_pix_valid", CONTROL, tex1_pix_valid);
      check(5, "axi_awvalid", CONTROL, axi_awvalid);
      check(6, "axi_wvalid", CONTROL, axi_wvalid);
      check(7, "axi_bready", CONTROL, axi_bready);
      check(8, "axi_arvalid", CONTROL, axi_arvalid);
      check(9, "axi_rready", CONTROL, axi_rready);
      check(10, "pwr_ack", CONTROL, pwr_ack);

      // Data outputs while valid
      if (axi_awvalid === 1'b1) begin
        check(11, "axi_aw fields", DATA,
              {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awlock, axi_awcache, axi_awprot});
      end
      if (axi_wvalid === 1'b1) begin
        check(12, "axi_wdata", DATA, axi_wdata);
        check(13, "axi_wstrb/wlast", DATA, {axi_wstrb, axi_wlast});
      end
      if (axi_arvalid === 1'b1) begin
        check(14, "axi_ar fields", DATA,
              {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arlock, axi_arcache, axi_arprot});
      end
      if (tex0_pix_valid === 1'b1) begin
        check(15, "tex0_pix_data", DATA, tex0_pix_data);
      end
      if (tex1_pix_valid === 1'b1) begin
        check(16, "tex1_pix_data", DATA, tex1_pix_data);
      end

      // Every output, for the report
      check(20, "axi_aw fields", IDLE_DATA,
            {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awlock, axi_awcache, axi_awprot});
      check(21, "axi_wdata", IDLE_DATA, axi_wdata);
      check(22, "axi_wstrb/wlast", IDLE_DATA, {axi_wstrb, axi_wlast});
      check(23, "axi_ar fields", IDLE_DATA,
            {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arlock, axi_arcache, axi_arprot});
      check(24, "tex0_pix_data", IDLE_DATA, tex0_pix_data);
      check(25, "tex1_pix_data", IDLE_DATA, tex1_pix_data);
      check(26, "scan_out", IDLE_DATA, scan_out);
    end
  end

  always @(negedge pclk) begin
    if (pclk_checking) begin
      pclk_checks++;
      check(30, "apb_pready", CONTROL, apb_pready);
      check(31, "apb_pslverr", CONTROL, apb_pslverr);
      check(33, "apb_prdata", IDLE_DATA, apb_prdata);
    end
  end

  // Count clk cycles from the release of rst_n
  int cycle = 0;

  always @(posedge clk) begin
    if (clk_checking) begin
      cycle++;
    end
  end

  // APB write, driven between pclk edges
  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = addr;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    do begin
      @(negedge pclk);
    end while (apb_pready !== 1'b1);
    if (apb_pslverr !== 1'b0) begin
      $display("xreset: %t APB write of %h to %h answered PSLVERR %b", $realtime, data, addr, apb_pslverr);
      errors++;
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // APB read
  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = addr;
    @(negedge pclk);
    apb_penable = 1'b1;
    do begin
      @(negedge pclk);
    end while (apb_pready !== 1'b1);
    data = apb_prdata;
    check(32, "apb_prdata", DATA, data);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Reset, clk side: 64 cycles from time zero unless +rst_n_cycles asks for more
  int rst_n_cycles = RESET_CLK_CYCLES;

  initial begin
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("rst_n_cycles=%d", rst_n_cycles));
    repeat (rst_n_cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    clk_checking = 1'b1;
    $display("xreset: %t rst_n released after %0d clk cycles", $realtime, rst_n_cycles);
  end

  // Reset, pclk side: 4 cycles, then enable the ports
  logic [31:0] id;
  logic [31:0] status;

  initial begin
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    pclk_checking = 1'b1;
    $display("xreset: %t presetn released after %0d pclk cycles", $realtime, RESET_PCLK_CYCLES);
    apb_write(12'h000, 32'h1);
    $display("xreset: %t CTRL.ENABLE written", $realtime);

    // Read the ID, then STATUS once the configuration has crossed
    apb_read(12'h020, id);
    if (id !== 32'h46424301) begin
      $display("xreset: %t ID reads %h, expected 46424301", $realtime, id);
      errors++;
    end
    repeat (30) @(negedge pclk);
    apb_read(12'h008, status);
    $display("xreset: %t STATUS reads %h", $realtime, status);
    if (status[8] !== 1'b1 || status[3] !== 1'b1) begin
      $display("xreset: STATUS.CFG_SYNCED and ENC_ON should read 1 after power-up");
      errors++;
    end
  end

  // Watch the power-up that follows rst_n with pwr_req low
  int power_up_cycle = -1;

  always @(negedge clk) begin
    if (clk_checking && power_up_cycle < 0 && pwr_ack === 1'b0) begin
      power_up_cycle = cycle;
      $display("xreset: %t pwr_ack fell, %0d cycles after rst_n", $realtime, cycle);
    end
  end

  // First texture request after reset: refused while the tags clear, then answered
  int accept_cycle = -1;
  int pixels = 0;
  int fills_before = 0;

  initial begin
    wait (clk_checking);
    while (cycle < REQUEST_CYCLE) begin
      @(posedge clk);
    end
    #0.1;
    tex0_req_tile = 16'd5;
    tex0_req_sub = 2'd2;
    tex0_req_valid = 1'b1;
    fills_before = u_memory.reads_by_id[2];
    $display("xreset: %t texture request raised at cycle %0d", $realtime, cycle);
    do begin
      @(negedge clk);
    end while (tex0_req_ready !== 1'b1);
    accept_cycle = cycle;
    $display("xreset: %t texture request taken at cycle %0d", $realtime, cycle);
    @(posedge clk);
    #0.1;
    tex0_req_valid = 1'b0;
  end

  // Every pixel of the zero memory decodes to zero
  always @(negedge clk) begin
    if (clk_checking && tex0_pix_valid === 1'b1 && tex0_pix_ready) begin
      if (tex0_pix_data !== 32'd0) begin
        if (errors < 10) begin
          $display("xreset: %t pixel %0d is %h, expected 00000000", $realtime, pixels, tex0_pix_data);
        end
        errors++;
      end
      pixels++;
    end
  end

  // Judge
  initial begin
    int unknown_control;
    int unknown_data;
    int unknown_idle;

    wait (clk_checking);
    while (cycle < RUN_CYCLES) begin
      @(posedge clk);
    end
    @(negedge clk);

    $display("xreset: %0d clk and %0d pclk checks", clk_checks, pclk_checks);
    unknown_control = 0;
    unknown_data = 0;
    unknown_idle = 0;
    for (int i = 0; i < CHECKS; i++) begin
      if (unknown_cycles[i] > 0) begin
        $display("xreset: %s %s unknown in %0d checks",
                 check_kind[i] == CONTROL ? "control" : check_kind[i] == DATA ? "valid data" : "idle data",
                 check_name[i], unknown_cycles[i]);
        case (check_kind[i])
          CONTROL: unknown_control++;
          DATA: unknown_data++;
          default: unknown_idle++;
        endcase
      end
    end
    if (clk_checks < RUN_CYCLES || pclk_checks < 10) begin
      $display("xreset: too few checks");
      errors++;
    end

    // Power-up must have run from the off state
    if (power_up_cycle < 0 || power_up_cycle > POWER_UP_LIMIT) begin
      $display("xreset: pwr_ack did not fall within %0d cycles of rst_n", POWER_UP_LIMIT);
      errors++;
    end

    // The request waits for the tag clear, misses, and returns a sub-block
    if (accept_cycle < 0) begin
      $display("xreset: texture request never taken");
      errors++;
    end else if (accept_cycle < TAG_CLEAR_CYCLES) begin
      $display("xreset: texture request taken at cycle %0d, inside the tag clear", accept_cycle);
      errors++;
    end
    if (u_memory.reads_by_id[2] != fills_before + 1) begin
      $display("xreset: %0d header fills for the first request, expected 1",
               u_memory.reads_by_id[2] - fills_before);
      errors++;
    end
    if (pixels != SUB_PIXELS) begin
      $display("xreset: %0d pixels returned, expected %0d", pixels, SUB_PIXELS);
      errors++;
    end
    errors += u_memory.errors;

    $display("xreset: unknown outputs: %0d control, %0d data while valid, %0d data while idle (not an error)",
             unknown_control, unknown_data, unknown_idle);
    $display("xreset: %0d other errors", errors);
    if (unknown_control == 0 && unknown_data == 0 && errors == 0) begin
      $display("xreset: PASS");
    end else begin
      $display("xreset: FAIL");
    end
    $finish;
  end

endmodule
