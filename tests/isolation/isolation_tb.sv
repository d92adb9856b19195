// Isolation through an off-on cycle
`timescale 1ns/1ps

module isolation_tb;

  // rst_n is held until the pclk reset has acted, because a shorter rst_n
  // lets the configuration crossing take an unreset request (see the X check).
  localparam int RESET_CLK_CYCLES = 64;
  localparam int RESET_PCLK_CYCLES = 4;
  localparam logic [39:0] BODY_BASE = 40'h00_0000_0000;
  localparam logic [39:0] HDR_BASE = 40'h00_0012_0000;
  localparam int MAX_CASES = 24;
  localparam int TILE_BEATS = 64;
  localparam int SUB_PIXELS = 64;
  localparam int TILE_BEFORE = 1100;
  localparam int TILE_AFTER = 1101;
  localparam int WARM_CYCLES = 1500;
  localparam int OFF_CYCLES = 3000;
  localparam int AFTER_CYCLES = 1500;
  localparam int MIN_OFF_DECODES = 8;
  localparam int WAIT_LIMIT = 10000;
  localparam int FIFO = 16;
  localparam int SCRAMBLE_CYCLES = 32;

  // Clocks, clk at 0.937 ns and pclk at 10 ns
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always begin
    #0.469 clk = 1'b1;
    #0.468 clk = 1'b0;
  end

  always #5 pclk = ~pclk;

  // Rail of the encode domain, read by the power switch
  bit   rail_on = 1'b1;
  logic scramble_clk = 1'b0;

  // Inputs
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         pix_valid = 1'b0;
  logic [127:0] pix_data = '0;
  logic [15:0]  pix_tile = '0;
  logic         tex_req_valid [0:1];
  logic [15:0]  tex_req_tile [0:1];
  logic [1:0]   tex_req_sub [0:1];
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic         pwr_req = 1'b0;

  // Outputs
  wire [7:0]   scan_out;
  wire         pix_ready;
  wire         tex_req_ready [0:1];
  wire         tex_pix_valid [0:1];
  wire [31:0]  tex_pix_data [0:1];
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

  fbc dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .pix_tile(pix_tile),
    .tex0_req_valid(tex_req_valid[0]),
    .tex0_req_ready(tex_req_ready[0]),
    .tex0_req_tile(tex_req_tile[0]),
    .tex0_req_sub(tex_req_sub[0]),
    .tex0_pix_valid(tex_pix_valid[0]),
    .tex0_pix_ready(1'b1),
    .tex0_pix_data(tex_pix_data[0]),
    .tex1_req_valid(tex_req_valid[1]),
    .tex1_req_ready(tex_req_ready[1]),
    .tex1_req_tile(tex_req_tile[1]),
    .tex1_req_sub(tex_req_sub[1]),
    .tex1_pix_valid(tex_pix_valid[1]),
    .tex1_pix_ready(1'b1),
    .tex1_pix_data(tex_pix_data[1]),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awlock(axi_awlock),
    .axi_awcache(axi_awcache),
    .axi_awprot(axi_awprot),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arlock(axi_arlock),
    .axi_arcache(axi_arcache),
    .axi_arprot(axi_arprot),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .pwr_req(pwr_req),
    .pwr_ack(pwr_ack)
  );

  check_axi_memory #(
    .WORDS(131072)
  ) u_memory (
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

  // Case tiles from the model
  logic [31:0]  case_count [0:0];
  logic [15:0]  case_tile [0:MAX_CASES-1];
  logic [127:0] case_pix [0:MAX_CASES*TILE_BEATS-1];
  logic [127:0] case_hdr [0:MAX_CASES-1];
  logic [127:0] case_body [0:MAX_CASES*TILE_BEATS-1];
  logic [15:0]  case_strb [0:MAX_CASES*TILE_BEATS-1];
  int cases;
  int errors = 0;

  function automatic logic [31:0] case_pixel(input int tile_case, input int sub, input int pixel);
    int row;
    int column;
    row = 8 * (sub / 2) + pixel / 8;
    column = 8 * (sub % 2) + pixel % 8;
    return case_pix[TILE_BEATS * tile_case + 4 * row + column / 4][32 * (column % 4) +: 32];
  endfunction

  function automatic int word_index(input logic [39:0] addr);
    return int'(addr[39:4]);
  endfunction

  task automatic error(input string message);
    if (errors < 20) begin
      $display("isolation: %t ERROR %s", $realtime, message);
    end
    errors++;
  endtask

  // Phase, for the log and for the checks
  typedef enum int {RESET, WARM, POWER_DOWN, OFF, POWER_UP, AFTER, DONE} phase_t;
  phase_t phase = RESET;

  // Output checks
  // Control outputs must always be known and data outputs whenever valid.
  // From the power-down on, no output may turn unknown once it is known.
  typedef enum int {CONTROL, DATA, ANY} kind_t;
  bit vdd_tracking = 1'b0;
  localparam int CHECKS = 40;
  int   unknown_cycles [0:CHECKS-1];
  bit   was_known [0:CHECKS-1];
  string check_name [0:CHECKS-1];
  int clk_checks = 0;

  initial begin
    for (int i = 0; i < CHECKS; i++) begin
      unknown_cycles[i] = 0;
      was_known[i] = 1'b0;
      check_name[i] = "";
    end
  end

  task automatic check(input int index, input string name, input kind_t kind, input logic [127:0] value);
    bit unknown;
    if (kind == ANY && !vdd_tracking) begin
      return;
    end
    unknown = $isunknown(value);
    check_name[index] = name;
    if (unknown && (kind != ANY || was_known[index])) begin
      if (unknown_cycles[index] == 0) begin
        $display("isolation: %t ERROR %s %s is unknown in phase %s (%h)", $realtime,
                 kind == CONTROL ? "control output" : kind == DATA ? "valid data output" : "output",
                 name, phase.name(), value);
      end
      unknown_cycles[index]++;
    end
    if (!unknown) begin
      was_known[index] = 1'b1;
    end
  endtask

  always @(negedge clk) begin
    if (phase != RESET) begin
      clk_checks++;
      check(0, "pix_ready", CONTROL, pix_ready);
      check(1, "tex0_req_ready", CONTROL, tex_req_ready[0]);
      check(2, "tex0_pix_valid", CONTROL, tex_pix_valid[0]);
      check(3, "tex1_req_ready", CONTROL, tex_req_ready[1]);
      check(4, "tex1_pix_valid", CONTROL, tex_pix_valid[1]);
      check(5, "axi_awvalid", CONTROL, axi_awvalid);
      check(6, "axi_wvalid", CONTROL, axi_wvalid);
      check(7, "axi_bready", CONTROL, axi_bready);
      check(8, "axi_arvalid", CONTROL, axi_arvalid);
      check(9, "axi_rready", CONTROL, axi_rready);
      check(10, "pwr_ack", CONTROL, pwr_ack);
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
      if (tex_pix_valid[0] === 1'b1) begin
        check(15, "tex0_pix_data", DATA, tex_pix_data[0]);
      end
      if (tex_pix_valid[1] === 1'b1) begin
        check(16, "tex1_pix_data", DATA, tex_pix_data[1]);
      end
      check(20, "axi_aw fields", ANY,
            {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awlock, axi_awcache, axi_awprot});
      check(21, "axi_wdata", ANY, axi_wdata);
      check(22, "axi_wstrb/wlast", ANY, {axi_wstrb, axi_wlast});
      check(23, "axi_ar fields", ANY,
            {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arlock, axi_arcache, axi_arprot});
      check(24, "tex0_pix_data", ANY, tex_pix_data[0]);
      check(25, "tex1_pix_data", ANY, tex_pix_data[1]);
      check(26, "scan_out", ANY, scan_out);

      // The clamped pixel port stays low while the domain is off
      if ((pwr_ack === 1'b1 || !rail_on) && pix_ready !== 1'b0) begin
        error($sformatf("pix_ready is %b with pwr_ack %b and the rail %s", pix_ready, pwr_ack,
                        rail_on ? "on" : "off"));
      end
    end
  end

  always @(negedge pclk) begin
    if (phase != RESET) begin
      check(30, "apb_pready", CONTROL, apb_pready);
      check(31, "apb_pslverr", CONTROL, apb_pslverr);
      check(32, "apb_prdata", ANY, apb_prdata);
    end
  end

  // VDD flops, listed from the top's netlist or elaborated RTL
  `include "vdd_flops.svh"

  // From the power-down on, a flop that is or becomes known must never turn unknown
  bit [VDD_BITS-1:0] vdd_known;
  bit [VDD_BITS-1:0] vdd_seen;
  bit [VDD_BITS-1:0] vdd_reported;
  int vdd_known_at_start = 0;
  int vdd_turned = 0;

  function automatic string vdd_bit_name(input int bit_index);
    for (int entry = 0; entry < VDD_ENTRIES; entry++) begin
      if (bit_index < vdd_base[entry + 1]) begin
        if (vdd_base[entry + 1] - vdd_base[entry] == 1) begin
          return vdd_name[entry];
        end
        return $sformatf("%s[%0d]", vdd_name[entry], bit_index - vdd_base[entry]);
      end
    end
    return "?";
  endfunction

  always @(negedge clk) begin
    if (vdd_tracking) begin
      bit [VDD_BITS-1:0] turned;
      vdd_known = vdd_flops | ~vdd_flops;
      turned = vdd_seen & ~vdd_known & ~vdd_reported;
      if (turned != 0) begin
        for (int i = 0; i < VDD_BITS; i++) begin
          if (turned[i]) begin
            if (vdd_turned < 20) begin
              $display("isolation: %t ERROR VDD flop %s turned unknown in phase %s", $realtime,
                       vdd_bit_name(i), phase.name());
            end
            vdd_turned++;
          end
        end
        vdd_reported |= turned;
      end
      vdd_seen |= vdd_known;
    end
  end

  task automatic start_vdd_tracking();
    vdd_known = vdd_flops | ~vdd_flops;
    vdd_seen = vdd_known;
    vdd_reported = '0;
    vdd_known_at_start = $countones(vdd_known);
    vdd_tracking = 1'b1;
    $display("isolation: %t tracking %0d VDD flop bits, %0d of them known", $realtime, VDD_BITS,
             vdd_known_at_start);
  endtask

  // APB transfers, driven between pclk edges
  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] data,
                              output logic [31:0] rdata);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    do begin
      @(negedge pclk);
    end while (apb_pready !== 1'b1);
    rdata = apb_prdata;
    if (apb_pslverr !== 1'b0) begin
      error($sformatf("APB %s of %h answered PSLVERR %b", write ? "write" : "read", addr, apb_pslverr));
    end
    if (!write && $isunknown(rdata)) begin
      error($sformatf("APB read of %h returned %h", addr, rdata));
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    apb_transfer(1'b1, addr, data, unused);
  endtask

  // Read STATUS until the masked bits equal the value
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      repeat (20) @(negedge pclk);
      apb_transfer(1'b0, 12'h008, 32'd0, status);
      reads++;
    end while ((status & mask) !== value && reads < 100);
    if ((status & mask) !== value) begin
      error($sformatf("STATUS %h never showed %s", status, what));
    end
  endtask

  // Wait for pix_ready or pwr_ack to reach a level, or fail
  typedef enum int {PIX_READY, PWR_ACK} level_t;

  function automatic logic level_of(input level_t which);
    return which == PIX_READY ? pix_ready : pwr_ack;
  endfunction

  task automatic wait_for(input level_t which, input logic value, input string what);
    int cycles;
    cycles = 0;
    while (level_of(which) !== value && cycles < WAIT_LIMIT) begin
      @(negedge clk);
      cycles++;
    end
    if (level_of(which) !== value) begin
      error($sformatf("%s did not happen within %0d cycles", what, WAIT_LIMIT));
    end
  endtask

  // Texture requests and expected pixels, per port
  bit decoding = 1'b0;
  int expect_case [0:1][0:FIFO-1];
  int expect_sub [0:1][0:FIFO-1];
  int expect_head [0:1];
  int expect_count [0:1];
  int pixel_index [0:1];
  int decoded [0:1];
  int decoded_off = 0;
  int requests [0:1];

  task automatic request_loop(input int port);
    int job;
    job = port;
    while (decoding) begin
      @(posedge clk);
      #0.1;
      if (expect_count[port] >= FIFO) begin
        continue;
      end
      tex_req_tile[port] = case_tile[(job / 4) % cases];
      tex_req_sub[port] = 2'(job % 4);
      tex_req_valid[port] = 1'b1;
      do begin
        @(negedge clk);
      end while (tex_req_ready[port] !== 1'b1);
      expect_case[port][(expect_head[port] + expect_count[port]) % FIFO] = (job / 4) % cases;
      expect_sub[port][(expect_head[port] + expect_count[port]) % FIFO] = job % 4;
      expect_count[port]++;
      requests[port]++;
      @(posedge clk);
      #0.1;
      tex_req_valid[port] = 1'b0;
      job += 2;
    end
  endtask

  // Check each returned pixel against the case tile
  for (genvar port = 0; port < 2; port++) begin : g_port
    always @(negedge clk) begin
      if (phase != RESET && tex_pix_valid[port] === 1'b1) begin
        if (expect_count[port] == 0) begin
          error($sformatf("port %0d returned a pixel with no request pending", port));
        end else begin
          int tile_case;
          int sub;
          logic [31:0] expected;
          tile_case = expect_case[port][expect_head[port]];
          sub = expect_sub[port][expect_head[port]];
          expected = case_pixel(tile_case, sub, pixel_index[port]);
          if (tex_pix_data[port] !== expected) begin
            error($sformatf("port %0d tile %0d sub %0d pixel %0d is %h, expected %h", port,
                            case_tile[tile_case], sub, pixel_index[port], tex_pix_data[port], expected));
          end
          pixel_index[port]++;
          if (pixel_index[port] == SUB_PIXELS) begin
            pixel_index[port] = 0;
            expect_head[port] = (expect_head[port] + 1) % FIFO;
            expect_count[port]--;
            decoded[port]++;
            if (phase == OFF) begin
              decoded_off++;
            end
          end
        end
      end
    end
  end

  // Encode one case tile at a new index and compare its memory image
  task automatic encode_tile(input int tile_case, input int tile_index);
    int body;
    int header;
    int wrong;
    $display("isolation: %t encoding case tile %0d as tile %0d", $realtime, case_tile[tile_case], tile_index);
    for (int beat = 0; beat < TILE_BEATS; beat++) begin
      @(posedge clk);
      #0.1;
      pix_valid = 1'b1;
      pix_data = case_pix[TILE_BEATS * tile_case + beat];
      pix_tile = 16'(tile_index);
      wait_for(PIX_READY, 1'b1, "pix_ready");
    end
    @(posedge clk);
    #0.1;
    pix_valid = 1'b0;
    pix_data = '0;

    // ENC_BUSY shows 200 ns after an event
    #200;
    wait_status(32'h1, 32'h0, "ENC_BUSY low");
    body = word_index(BODY_BASE + 40'(1024 * tile_index));
    header = word_index(HDR_BASE + 40'(16 * tile_index));
    wrong = 0;
    for (int word = 0; word < TILE_BEATS; word++) begin
      for (int byte_index = 0; byte_index < 16; byte_index++) begin
        if (case_strb[TILE_BEATS * tile_case + word][byte_index] &&
            u_memory.mem[body + word][8 * byte_index +: 8] !== case_body[TILE_BEATS * tile_case + word][8 * byte_index +: 8]) begin
          wrong++;
        end
      end
    end
    if (wrong != 0) begin
      error($sformatf("tile %0d body has %0d wrong bytes", tile_index, wrong));
    end
    if (u_memory.mem[header] !== case_hdr[tile_case]) begin
      error($sformatf("tile %0d header is %h, expected %h", tile_index, u_memory.mem[header], case_hdr[tile_case]));
    end
    $display("isolation: %t tile %0d written, %0d wrong body bytes", $realtime, tile_index, wrong);
  endtask

  // Run a number of clk cycles
  task automatic run(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Sequence
  initial begin
    $timeformat(-9, 3, " ns", 12);
    for (int port = 0; port < 2; port++) begin
      tex_req_valid[port] = 1'b0;
      tex_req_tile[port] = '0;
      tex_req_sub[port] = '0;
      expect_head[port] = 0;
      expect_count[port] = 0;
      pixel_index[port] = 0;
      decoded[port] = 0;
      requests[port] = 0;
    end

    // Load the decode cases into memory
    $readmemh("tests/cases/decode_count.hex", case_count);
    $readmemh("tests/cases/decode_tile.hex", case_tile);
    $readmemh("tests/cases/decode_pix.hex", case_pix);
    $readmemh("tests/cases/decode_hdr.hex", case_hdr);
    $readmemh("tests/cases/decode_body.hex", case_body);
    $readmemh("tests/cases/decode_strb.hex", case_strb);
    cases = int'(case_count[0]);
    if ($isunknown(case_count[0]) || cases < 2 || cases > MAX_CASES || $isunknown(case_pix[TILE_BEATS * cases - 1])) begin
      $display("isolation: cannot read the decode cases (count %h)", case_count[0]);
      $display("isolation: FAIL");
      $finish;
    end
    #1;
    for (int tile_case = 0; tile_case < cases; tile_case++) begin
      u_memory.store(HDR_BASE + 40'(16 * case_tile[tile_case]), case_hdr[tile_case]);
      for (int word = 0; word < TILE_BEATS; word++) begin
        u_memory.store(BODY_BASE + 40'(1024 * case_tile[tile_case] + 16 * word),
                       case_body[TILE_BEATS * tile_case + word]);
      end
    end
    $display("isolation: %0d case tiles loaded", cases);

    // Reset both domains, presetn first
    fork
      begin
        repeat (RESET_PCLK_CYCLES) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
      end
      begin
        repeat (RESET_CLK_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    phase = WARM;
    $display("isolation: %t resets released", $realtime);

    // Program the bases, then enable
    apb_write(12'h010, BODY_BASE[31:0]);
    apb_write(12'h014, 32'(BODY_BASE[39:32]));
    apb_write(12'h018, HDR_BASE[31:0]);
    apb_write(12'h01C, 32'(HDR_BASE[39:32]));
    apb_write(12'h000, 32'h1);
    wait_for(PWR_ACK, 1'b0, "power-up after reset");
    wait_status(32'h108, 32'h108, "CFG_SYNCED and ENC_ON");
    $display("isolation: %t configured, encode domain on", $realtime);

    // Decode throughout, and encode a tile before the power cycle
    decoding = 1'b1;
    fork
      request_loop(0);
      request_loop(1);
    join_none
    encode_tile(0, TILE_BEFORE);
    run(WARM_CYCLES);

    // Power down, then drop the rail and turn the partition's state to X
    phase = POWER_DOWN;
    @(posedge clk);
    #0.1;
    pwr_req = 1'b1;
    $display("isolation: %t pwr_req raised", $realtime);
    wait_for(PWR_ACK, 1'b1, "pwr_ack rising");
    phase = OFF;
    start_vdd_tracking();
    // Clock the core with unknown inputs until X has spread through its pipelines
    rail_on = 1'b0;
    repeat (SCRAMBLE_CYCLES) begin
      #0.2 scramble_clk = 1'b1;
      #0.2 scramble_clk = 1'b0;
    end
    if (!$isunknown(dut.u_enc.core_idle) || !$isunknown(dut.u_enc.core_pix_ready)
        || !$isunknown(dut.u_enc.core_cd_valid)) begin
      error("the partition kept its state through the rail drop");
    end
    $display("isolation: %t rail off, partition state and outputs unknown", $realtime);
    run(OFF_CYCLES);
    $display("isolation: %t %0d sub-blocks decoded while off", $realtime, decoded_off);

    // Restore the rail, then lower pwr_req; the partition stays unknown until its reset acts
    @(posedge clk);
    #0.1;
    rail_on = 1'b1;
    $display("isolation: %t rail on", $realtime);
    @(posedge clk);
    #0.1;
    pwr_req = 1'b0;
    phase = POWER_UP;
    wait_for(PWR_ACK, 1'b0, "pwr_ack falling");
    $display("isolation: %t pwr_ack fell", $realtime);
    phase = AFTER;

    // Encode again, then stop decoding and drain
    encode_tile(1, TILE_AFTER);
    run(AFTER_CYCLES);
    decoding = 1'b0;
    for (int port = 0; port < 2; port++) begin
      int cycles;
      cycles = 0;
      while (expect_count[port] != 0 && cycles < WAIT_LIMIT) begin
        @(negedge clk);
        cycles++;
      end
      if (expect_count[port] != 0) begin
        error($sformatf("port %0d still has %0d requests pending", port, expect_count[port]));
      end
    end
    run(50);
    phase = DONE;

    // Judge
    begin
      int unknown_outputs;
      unknown_outputs = 0;
      for (int i = 0; i < CHECKS; i++) begin
        if (unknown_cycles[i] > 0) begin
          $display("isolation: output %s unknown in %0d checks", check_name[i], unknown_cycles[i]);
          unknown_outputs++;
        end
      end
      $display("isolation: %0d clk checks, %0d and %0d sub-blocks decoded on ports 0 and 1, %0d while off",
               clk_checks, decoded[0], decoded[1], decoded_off);
      $display("isolation: %0d of %0d VDD flop bits known at power-down, %0d turned unknown later",
               vdd_known_at_start, VDD_BITS, vdd_turned);
      if (decoded_off < MIN_OFF_DECODES) begin
        error($sformatf("only %0d sub-blocks decoded while off", decoded_off));
      end
      if (vdd_known_at_start == 0) begin
        error("no VDD flop was known at power-down");
      end
      errors += u_memory.errors;
      $display("isolation: %0d outputs seen unknown, %0d VDD flop bits turned unknown, %0d other errors",
               unknown_outputs, vdd_turned, errors);
      if (unknown_outputs == 0 && vdd_turned == 0 && errors == 0) begin
        $display("isolation: PASS");
      end else begin
        $display("isolation: FAIL");
      end
    end
    $finish;
  end

  // Watchdog
  initial begin
    #30000;
    $display("isolation: %t ERROR time limit reached in phase %s", $realtime, phase.name());
    $display("isolation: FAIL");
    $finish;
  end

endmodule
