// Fanning-FBC testbench
`timescale 1ns/1ps

module fbc_tb;

  localparam int MAX_CASES = 352;
  localparam int RESET_GRACE = 5;
  localparam int RESET_SYNC = 3;
  localparam int POWER_UP_CYCLES = 21;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] CMD = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] BODY_BASE_LO = 12'h010;
  localparam logic [11:0] BODY_BASE_HI = 12'h014;
  localparam logic [11:0] HDR_BASE_LO = 12'h018;
  localparam logic [11:0] HDR_BASE_HI = 12'h01C;
  localparam logic [11:0] ID = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h4642_4301;

  localparam logic [31:0] ENC_BUSY = 32'h001;
  localparam logic [31:0] INVALIDATE_BUSY = 32'h002;
  localparam logic [31:0] CLEAR_BUSY = 32'h004;
  localparam logic [31:0] ENC_ON = 32'h008;
  localparam logic [31:0] BODY_WRITE_ERR = 32'h010;
  localparam logic [31:0] HDR_WRITE_ERR = 32'h020;
  localparam logic [31:0] FILL_ERR = 32'h040;
  localparam logic [31:0] FETCH_ERR = 32'h080;
  localparam logic [31:0] CFG_SYNCED = 32'h100;
  localparam logic [31:0] ERRORS = 32'h0F0;

  localparam logic [39:0] BODY_A = 40'h12_3456_0000;
  localparam logic [39:0] HDR_A = 40'h9A_7654_3210;
  localparam logic [39:0] BODY_B = 40'h03_F0C0_0400;
  localparam logic [39:0] HDR_B = 40'h5C_0000_0FF0;

  localparam int WORKLOAD = 0;
  localparam int MIXED = 1;
  localparam int RAW = 2;
  localparam int FRONTLOAD = 3;
  localparam int EDGE = 4;
  localparam int DECODE = 5;
  localparam int PACKER = 6;
  localparam int REPEAT = 7;
  localparam int BAND = 8;
  localparam int FINAL = 9;
  localparam int FLIP = 10;
  localparam int DENSE = 11;
  localparam int SIZED = 12;
  localparam int LATE = 13;
  localparam int FRONT = 14;
  localparam int SWITCH = 15;
  localparam int SETS = 16;

  // Clocks and resets
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;
  real period_ns;
  int seed;
  string test;

  // Ports of the block
  logic         pix_valid;
  logic         pix_ready;
  logic [127:0] pix_data;
  logic [15:0]  pix_tile;

  logic         tex0_req_valid;
  logic         tex0_req_ready;
  logic [15:0]  tex0_req_tile;
  logic [1:0]   tex0_req_sub;
  logic         tex0_pix_valid;
  logic         tex0_pix_ready;
  logic [31:0]  tex0_pix_data;
  logic         tex1_req_valid;
  logic         tex1_req_ready;
  logic [15:0]  tex1_req_tile;
  logic [1:0]   tex1_req_sub;
  logic         tex1_pix_valid;
  logic         tex1_pix_ready;
  logic [31:0]  tex1_pix_data;

  logic         axi_awvalid;
  logic         axi_awready;
  logic [3:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awlock;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [3:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arlock;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [3:0]   axi_rid;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         pwr_req = 1;
  logic         pwr_ack;
  logic [7:0]   scan_out;

  logic closed = 1;

  fbc dut (
    .clk            (clk),
    .pclk           (pclk),
    .rst_n          (rst_n),
    .presetn        (presetn),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out),
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready),
    .pix_data       (pix_data),
    .pix_tile       (pix_tile),
    .tex0_req_valid (tex0_req_valid),
    .tex0_req_ready (tex0_req_ready),
    .tex0_req_tile  (tex0_req_tile),
    .tex0_req_sub   (tex0_req_sub),
    .tex0_pix_valid (tex0_pix_valid),
    .tex0_pix_ready (tex0_pix_ready),
    .tex0_pix_data  (tex0_pix_data),
    .tex1_req_valid (tex1_req_valid),
    .tex1_req_ready (tex1_req_ready),
    .tex1_req_tile  (tex1_req_tile),
    .tex1_req_sub   (tex1_req_sub),
    .tex1_pix_valid (tex1_pix_valid),
    .tex1_pix_ready (tex1_pix_ready),
    .tex1_pix_data  (tex1_pix_data),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_awlock     (axi_awlock),
    .axi_awcache    (axi_awcache),
    .axi_awprot     (axi_awprot),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arlock     (axi_arlock),
    .axi_arcache    (axi_arcache),
    .axi_arprot     (axi_arprot),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .pwr_req        (pwr_req),
    .pwr_ack        (pwr_ack)
  );

  fbc_tb_pix u_pix (
    .clk       (clk),
    .rst_n     (rst_n),
    .closed    (closed),
    .pwr_req   (pwr_req),
    .pwr_ack   (pwr_ack),
    .pix_valid (pix_valid),
    .pix_ready (pix_ready),
    .pix_data  (pix_data),
    .pix_tile  (pix_tile)
  );

  fbc_tb_tex #(.PORT(0)) u_tex0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .closed    (closed),
    .req_valid (tex0_req_valid),
    .req_ready (tex0_req_ready),
    .req_tile  (tex0_req_tile),
    .req_sub   (tex0_req_sub),
    .pix_valid (tex0_pix_valid),
    .pix_ready (tex0_pix_ready),
    .pix_data  (tex0_pix_data),
    .arvalid   (axi_arvalid),
    .arready   (axi_arready),
    .arid      (axi_arid),
    .araddr    (axi_araddr),
    .arlen     (axi_arlen)
  );

  fbc_tb_tex #(.PORT(1)) u_tex1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .closed    (closed),
    .req_valid (tex1_req_valid),
    .req_ready (tex1_req_ready),
    .req_tile  (tex1_req_tile),
    .req_sub   (tex1_req_sub),
    .pix_valid (tex1_pix_valid),
    .pix_ready (tex1_pix_ready),
    .pix_data  (tex1_pix_data),
    .arvalid   (axi_arvalid),
    .arready   (axi_arready),
    .arid      (axi_arid),
    .araddr    (axi_araddr),
    .arlen     (axi_arlen)
  );

  fbc_tb_axi_mem u_mem (
    .clk     (clk),
    .rst_n   (rst_n),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .awlock  (axi_awlock),
    .awcache (axi_awcache),
    .awprot  (axi_awprot),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .arlock  (axi_arlock),
    .arcache (axi_arcache),
    .arprot  (axi_arprot),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  fbc_tb_apb u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // Failure reporting
  int errors = 0;

  function automatic void fail(input string msg);
    errors++;
    $display("BENCH FAIL %0.1f ns %s", $realtime, msg);
    if (errors >= 10) begin
      $display("BENCH FAIL stopping after %0d failures", errors);
      $finish;
    end
  endfunction

  // Random numbers of the test sequence
  int unsigned rng;

  function automatic int unsigned random();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int between(input int low, input int high);
    if (high <= low)
      return low;
    return low + int'(random() % (high - low + 1));
  endfunction

  longint unsigned cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Test vectors, all sets in one table of cases
  logic [127:0] vec_pix [0:MAX_CASES*64-1];
  logic [127:0] vec_body [0:MAX_CASES*64-1];
  logic [15:0] vec_strb [0:MAX_CASES*64-1];
  logic [127:0] vec_hdr [0:MAX_CASES-1];
  logic [15:0] vec_tile [0:MAX_CASES-1];
  int set_first [SETS];
  int set_count [SETS];
  string set_name [SETS] = '{"workload", "mixed", "raw", "frontload", "edge", "decode", "packer", "repeat", "band", "final", "flip", "dense", "sized", "late", "front", "switch"};

  task automatic load_vectors();
    logic [31:0] count [0:0];
    int first;
    string path;
    first = 0;
    /* verilator unroll_disable */
    for (int s = 0; s < SETS; s++) begin
      path = {"tests/cases/", set_name[s]};
      count[0] = 0;
      $readmemh({path, "_count.hex"}, count);
      if (count[0] == 0 || first + int'(count[0]) > MAX_CASES) begin
        fail($sformatf("vectors: bad count %0d in %s_count.hex", count[0], path));
        count[0] = 0;
      end
      set_first[s] = first;
      set_count[s] = int'(count[0]);
      if (count[0] != 0) begin
        $readmemh({path, "_tile.hex"}, vec_tile, first, first + set_count[s] - 1);
        $readmemh({path, "_hdr.hex"}, vec_hdr, first, first + set_count[s] - 1);
        $readmemh({path, "_pix.hex"}, vec_pix, 64 * first, 64 * (first + set_count[s]) - 1);
        $readmemh({path, "_body.hex"}, vec_body, 64 * first, 64 * (first + set_count[s]) - 1);
        $readmemh({path, "_strb.hex"}, vec_strb, 64 * first, 64 * (first + set_count[s]) - 1);
      end
      $display("vectors: %s has %0d tiles from %0d", set_name[s], set_count[s], vec_tile[first]);
      first += set_count[s];
    end
  endtask

  function automatic int case_of(input int set, input int index);
    return set_first[set] + index;
  endfunction

  // Pixel p of sub-block s sits at row 8*(s/2) + p/8 and column 8*(s%2) + p%8
  function automatic logic [31:0] sub_pixel(input int k, input int sub, input int p);
    int row;
    int col;
    row = 8 * (sub / 2) + p / 8;
    col = 8 * (sub % 2) + p % 8;
    return vec_pix[64 * k + 4 * row + col / 4][32 * (col % 4) +: 32];
  endfunction

  function automatic logic [39:0] body_base();
    return {u_apb.reg_body_hi[7:0], u_apb.reg_body_lo[31:10], 10'd0};
  endfunction

  function automatic logic [39:0] hdr_base();
    return {u_apb.reg_hdr_hi[7:0], u_apb.reg_hdr_lo[31:4], 4'd0};
  endfunction

  function automatic logic [35:0] hdr_word(input int tile);
    return hdr_base()[39:4] + 36'(tile);
  endfunction

  function automatic logic [35:0] slot_word(input int tile);
    return body_base()[39:4] + 36'(64 * tile);
  endfunction

  // Register access through the APB model, which checks every answer
  task automatic apb_op(input logic write, input logic [11:0] addr, input logic [31:0] data, output logic [31:0] rdata);
    int ticket;
    ticket = u_apb.submit(write, addr, data);
    while (u_apb.finished <= ticket)
      @(posedge pclk);
    rdata = u_apb.result(ticket);
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    apb_op(1'b1, addr, data, rdata);
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    apb_op(1'b0, addr, 32'd0, data);
  endtask

  task automatic check_registers();
    logic [11:0] readable [7] = '{CTRL, CMD, BODY_BASE_LO, BODY_BASE_HI, HDR_BASE_LO, HDR_BASE_HI, ID};
    logic [31:0] data;
    /* verilator unroll_disable */
    foreach (readable[i])
      apb_read(readable[i], data);
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(STATUS, status);
  endtask

  task automatic expect_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    read_status(status);
    if ((status & mask) !== value)
      fail($sformatf("%s: STATUS %h, expected %h under mask %h", what, status, value, mask));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int timeout_ns, input string what);
    logic [31:0] status;
    realtime limit;
    limit = $realtime + timeout_ns;
    forever begin
      read_status(status);
      if ((status & mask) === value)
        return;
      if ($realtime > limit) begin
        fail($sformatf("%s: STATUS %h after %0d ns, waiting for %h under mask %h", what, status, timeout_ns, value, mask));
        return;
      end
    end
  endtask

  task automatic program_bases(input logic [39:0] body, input logic [39:0] hdr);
    logic [11:0] addr [4] = '{BODY_BASE_LO, BODY_BASE_HI, HDR_BASE_LO, HDR_BASE_HI};
    logic [31:0] data [4];
    data = '{{body[31:10], 10'd0}, {24'd0, body[39:32]}, {hdr[31:4], 4'd0}, {24'd0, hdr[39:32]}};
    /* verilator unroll_disable */
    foreach (addr[i])
      apb_write(addr[i], data[i]);
  endtask

  task automatic set_enable(input bit enable);
    apb_write(CTRL, {31'd0, enable});
  endtask

  task automatic command(input logic [31:0] bits);
    apb_write(CMD, bits);
  endtask

  // Encode scoreboard: tiles by index, in progress from their first beat to their header write
  int queued_case [int];
  int tile_case [int];
  bit tile_stable [int];
  int prog_case [int];
  int hdr_owner [logic [35:0]];
  int slot_owner [logic [29:0]];
  logic [35:0] prog_hdr [int];
  logic [29:0] prog_slot [int];
  int prog_order [$];
  int written_tiles [$];
  int lost_tiles [$];
  int headers_checked = 0;
  int body_writes = 0;
  typedef logic [6:0] word_list_t [$];
  word_list_t prog_writes [int];
  bit reset_seen = 0;
  bit repeat_on = 0;

  function automatic void start_tile(input int tile);
    logic [35:0] hdr;
    logic [29:0] slot;
    if (!queued_case.exists(tile)) begin
      fail($sformatf("bench: tile %0d started but was never queued", tile));
      return;
    end
    if (prog_case.exists(tile)) begin
      fail($sformatf("bench: tile %0d started while still in progress", tile));
      return;
    end
    hdr = hdr_word(tile);
    slot = body_base()[39:10] + 30'(tile);
    prog_case[tile] = queued_case[tile];
    prog_hdr[tile] = hdr;
    prog_slot[tile] = slot;
    prog_writes[tile] = {};
    hdr_owner[hdr] = tile;
    slot_owner[slot] = tile;
    prog_order.push_back(tile);
    u_mem.slot_of_hdr[hdr] = slot;
  endfunction

  function automatic void end_tile(input int tile);
    hdr_owner.delete(prog_hdr[tile]);
    slot_owner.delete(prog_slot[tile]);
    u_mem.slot_of_hdr.delete(prog_hdr[tile]);
    prog_case.delete(tile);
    prog_hdr.delete(tile);
    prog_slot.delete(tile);
    prog_writes.delete(tile);
    /* verilator unroll_disable */
    foreach (prog_order[i])
      if (prog_order[i] == tile) begin
        prog_order.delete(i);
        break;
      end
  endfunction

  function automatic void body_write(input logic [35:0] addr, input logic [127:0] data, input logic [15:0] strb);
    int tile;
    int k;
    int w;
    body_writes++;
    if (!slot_owner.exists(addr[35:6])) begin
      fail($sformatf("encode: body write to %h outside every tile in progress", {addr, 4'h0}));
      return;
    end
    tile = slot_owner[addr[35:6]];
    k = prog_case[tile];
    w = int'(addr[5:0]);
    if ((strb & ~vec_strb[64 * k + w]) != 0)
      fail($sformatf("encode: tile %0d word %0d written with strobes %h, the model writes %h", tile, w, strb, vec_strb[64 * k + w]));

    // A partial word is a last word, so a raw sub-block never writes one
    if (vec_hdr[k][80 + w / 16] && strb != 16'hFFFF)
      fail($sformatf("encode: tile %0d raw sub-block %0d word %0d written with strobes %h", tile, w / 16, w, strb));

    // Mark the model's raw words
    prog_writes[tile].push_back({vec_hdr[k][80 + w / 16] && strb == 16'hFFFF && data === vec_body[64 * k + w], 6'(w)});
  endfunction

  // Check the order and count of a tile's body writes, sub-block by sub-block
  function automatic void check_writes(input int tile, input int k);
    int coded [64];
    int raw [64];
    int raw_seen [4];
    int beats;
    int end_offset;
    int w;
    string what [4];

    /* verilator unroll_disable */
    for (int i = 0; i < 64; i++) begin
      coded[i] = 0;
      raw[i] = 0;
    end
    raw_seen = '{0, 0, 0, 0};
    what = '{"", "", "", ""};

    // Count coded and raw words in order
    /* verilator unroll_disable */
    foreach (prog_writes[tile][i]) begin
      w = int'(prog_writes[tile][i][5:0]);
      if (prog_writes[tile][i][6]) begin
        raw[w]++;
        raw_seen[w / 16]++;
      end else begin
        coded[w]++;
        if (raw_seen[w / 16] != 0 && what[w / 16] == "")
          what[w / 16] = $sformatf("word %0d written after %0d raw words", w, raw_seen[w / 16]);
      end
    end

    beats = 0;
    /* verilator unroll_disable */
    for (int s = 0; s < 4; s++) begin
      if (vec_hdr[k][80 + s]) begin
        /* verilator unroll_disable */
        for (w = 16 * s; w < 16 * s + 16 && what[s] == ""; w++)
          if (raw[w] != 1 || coded[w] > 1)
            what[s] = $sformatf("word %0d written %0d times as raw and %0d times as coded", w, raw[w], coded[w]);
      end else begin
        /* verilator unroll_disable */
        for (int c = 0; c < 4; c++) begin
          end_offset = int'(vec_hdr[k][5 * (4 * s + c) +: 5]);
          beats += (end_offset + 3) / 4;
          /* verilator unroll_disable */
          for (w = 16 * s + 4 * c; w < 16 * s + 4 * c + 4 && what[s] == ""; w++)
            if (coded[w] != int'(w % 4 < (end_offset + 3) / 4))
              what[s] = $sformatf("word %0d written %0d times, end offset %0d", w, coded[w], end_offset);
        end
      end
      if (what[s] != "" && vec_hdr[k][80 + s])
        fail($sformatf("encode: tile %0d raw sub-block %0d, %s", tile, s, what[s]));
      else if (what[s] != "")
        fail($sformatf("encode: tile %0d coded sub-block %0d, %s", tile, s, what[s]));
    end

    // A coded tile writes each of its body beats once
    if (vec_hdr[k][83:80] == 4'd0 && prog_writes[tile].size() != beats)
      fail($sformatf("encode: coded tile %0d made %0d body writes for %0d body beats", tile, prog_writes[tile].size(), beats));
  endfunction

  // Compare a finished tile with the model: header, every strobed byte, and no other byte
  function automatic void header_write(input logic [35:0] addr, input logic [127:0] data, input logic [15:0] strb);
    int tile;
    int k;
    logic [35:0] slot;
    logic [127:0] word;
    logic [15:0] marks;
    logic [15:0] strobes;
    int bad;
    if (!hdr_owner.exists(addr)) begin
      fail($sformatf("encode: header write to %h of no tile in progress", {addr, 4'h0}));
      return;
    end
    tile = hdr_owner[addr];
    k = prog_case[tile];
    if (prog_order[0] != tile)
      fail($sformatf("encode: tile %0d completed before tile %0d", tile, prog_order[0]));
    if (strb !== 16'hFFFF)
      fail($sformatf("encode: tile %0d header written with strobes %h", tile, strb));
    if (data !== vec_hdr[k])
      fail($sformatf("encode: tile %0d header %h, expected %h", tile, data, vec_hdr[k]));
    check_writes(tile, k);
    slot = {prog_slot[tile], 6'd0};
    bad = 0;
    /* verilator unroll_disable */
    for (int w = 0; w < 64; w++) begin
      word = u_mem.peek(slot + 36'(w));
      marks = u_mem.peek_written(slot + 36'(w));
      strobes = vec_strb[64 * k + w];
      /* verilator unroll_disable */
      for (int b = 0; b < 16; b++) begin
        if (strobes[b] && (!marks[b] || word[8 * b +: 8] !== vec_body[64 * k + w][8 * b +: 8]))
          bad++;
        if (!strobes[b] && marks[b])
          bad++;
      end
      if (bad != 0) begin
        fail($sformatf("encode: tile %0d body word %0d is %h written %h, expected %h strobes %h", tile, w, word, marks, vec_body[64 * k + w], strobes));
        break;
      end
    end
    headers_checked++;
    tile_case[tile] = k;
    written_tiles.push_back(tile);
    end_tile(tile);
  endfunction

  // Follow starts and writes between clock edges
  always @(negedge clk) begin
    if (repeat_on)
      repeat_events();
    while (u_pix.new_starts.size() > 0)
      start_tile(int'(u_pix.new_starts.pop_front()));
    while (u_mem.log_addr.size() > 0) begin
      if (u_mem.log_id[0] == 4'd0)
        body_write(u_mem.log_addr[0], u_mem.log_data[0], u_mem.log_strb[0]);
      else
        header_write(u_mem.log_addr[0], u_mem.log_data[0], u_mem.log_strb[0]);
      void'(u_mem.log_addr.pop_front());
      void'(u_mem.log_data.pop_front());
      void'(u_mem.log_strb.pop_front());
      void'(u_mem.log_id.pop_front());
    end

    // Lose every tile in progress at rst_n; the pixel source resends the one it was sending
    if (!rst_n && u_pix.reset_cycles == 1 && !reset_seen) begin
      reset_seen = 1;
      while (prog_order.size() > 0) begin
        int tile;
        tile = prog_order[0];
        u_mem.clear({prog_slot[tile], 6'd0}, 64);
        tile_stable[tile] = 0;
        if (!(u_pix.rewound && tile == int'(u_pix.rewound_tile)))
          lost_tiles.push_back(tile);
        end_tile(tile);
      end
    end
    if (rst_n)
      reset_seen = 0;

    closed = !u_apb.reg_ctrl[0] && $realtime >= u_apb.closed_from;
  end

  // Check the power handshake in every cycle. The block plan (Power
  // sequencing) has pwr_ack fall POWER_UP_CYCLES cycles after the first clk
  // edge that samples pwr_req at 0 with pwr_ack at 1, or after the edge at
  // which pwr_ack rises if pwr_req is 0 by then. The monitor reads each
  // signal as it was before the edge, so it sees pwr_ack low first one edge
  // after it fell. A power-up that starts within RESET_SYNC edges of rst_n
  // may end up to RESET_SYNC cycles later, while the reset synchronizer
  // still holds the controller; none may end earlier.
  int power_reset_cycles = 0;
  int since_reset = 0;
  int up_edges = -1;
  int up_slack = 0;
  int req_recent = 0;
  logic ack_before = 1;
  int last_power_up = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      power_reset_cycles++;
      since_reset = 0;
      up_edges = -1;
      if (power_reset_cycles >= RESET_GRACE && pwr_ack !== 1'b1)
        fail("power: pwr_ack low during rst_n");
    end else begin
      power_reset_cycles = 0;
      if (since_reset <= RESET_SYNC)
        since_reset++;
      if (pwr_req) begin
        up_edges = -1;
      end else if (up_edges >= 0) begin
        up_edges++;
      end else if (pwr_ack) begin
        up_edges = ack_before ? 0 : 1;
        up_slack = since_reset <= RESET_SYNC ? RESET_SYNC : 0;
      end
      req_recent = pwr_req ? 4 : (req_recent > 0 ? req_recent - 1 : 0);
      if (ack_before && !pwr_ack) begin
        last_power_up = up_edges - 1;
        if (up_edges < 0)
          fail("power: pwr_ack fell without a power-up");
        else if (up_edges - 1 < POWER_UP_CYCLES)
          fail($sformatf("power: pwr_ack fell %0d cycles into power-up, expected %0d",
                         up_edges - 1, POWER_UP_CYCLES));
        up_edges = -1;
      end
      if (pwr_ack && up_edges > POWER_UP_CYCLES + up_slack)
        fail($sformatf("power: pwr_ack still high %0d cycles into power-up, expected %0d",
                       up_edges - 1, POWER_UP_CYCLES));
      if (!ack_before && pwr_ack) begin
        if (req_recent == 0)
          fail("power: pwr_ack rose without pwr_req");
        if (!u_mem.write_idle())
          fail("power: pwr_ack rose with writes unanswered");
        if (u_pix.in_tile() || prog_order.size() != 0)
          fail("power: pwr_ack rose with a tile unfinished");
      end
    end
    ack_before = pwr_ack;
  end

  // Resets and the power request
  task automatic hold_rst(input int cycles);
    rst_n = 0;
    #(period_ns * cycles);
    rst_n = 1;
  endtask

  task automatic hold_presetn(input int cycles);
    presetn = 0;
    #(10.0 * cycles);
    presetn = 1;
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Change pwr_req at the falling edge. Verilator runs a nonblocking
  // assignment here as a blocking one, and a change at the rising edge then
  // reaches some flops and monitors in that cycle and others in the next.
  task automatic drive_pwr_req(input logic value);
    @(negedge clk);
    pwr_req = value;
  endtask

  task automatic power_up();
    longint unsigned limit;
    drive_pwr_req(0);
    limit = cycle + 2000;
    while (pwr_ack !== 1'b0) begin
      if (cycle > limit) begin
        fail("power: no power-up");
        return;
      end
      @(posedge clk);
    end
  endtask

  task automatic power_down(input int timeout);
    longint unsigned limit;
    drive_pwr_req(1);
    limit = cycle + longint'(timeout);
    while (pwr_ack !== 1'b1) begin
      if (cycle > limit) begin
        fail("power: no power-down");
        return;
      end
      @(posedge clk);
    end
  endtask

  // Start from reset with both domains reset, configure, and power the encoder up
  task automatic bring_up(input logic [39:0] body, input logic [39:0] hdr);
    logic [31:0] data;
    pwr_req = 1;
    fork
      hold_rst(64);
      hold_presetn(4);
    join
    wait_clk(8);
    if (pwr_ack !== 1'b1)
      fail("power: pwr_ack low after reset with pwr_req high");
    apb_read(ID, data);
    program_bases(body, hdr);
    set_enable(1);
    check_registers();
    power_up();
    wait_status(ENC_ON | CFG_SYNCED | ERRORS, ENC_ON | CFG_SYNCED, 2000, "bring-up");
    $display("bring-up: done at cycle %0d, power-up took %0d cycles", cycle, last_power_up);
  endtask

  // Queue a tile for encoding; its slot is cleared so that stray bytes show
  task automatic encode(input int tile, input int k);
    queued_case[tile] = k;
    tile_stable[tile] = 0;
    u_mem.clear(slot_word(tile), 64);
    u_pix.push_tile(16'(tile));
    /* verilator unroll_disable */
    for (int b = 0; b < 64; b++)
      u_pix.push_beat(vec_pix[64 * k + b]);
  endtask

  // Place a tile in memory as another agent would
  task automatic preload(input int tile, input int k);
    u_mem.poke(hdr_word(tile), vec_hdr[k], 16'hFFFF);
    /* verilator unroll_disable */
    for (int w = 0; w < 64; w++)
      u_mem.poke(slot_word(tile) + 36'(w), vec_body[64 * k + w], vec_strb[64 * k + w]);
    tile_case[tile] = k;
    tile_stable[tile] = 1;
  endtask

  task automatic preload_set(input int set);
    /* verilator unroll_disable */
    for (int i = 0; i < set_count[set]; i++)
      preload(int'(vec_tile[case_of(set, i)]), case_of(set, i));
  endtask

  // Queue a request on a port with the checks that apply
  task automatic ask(input int port, input int tile, input int sub, input bit check_pixels, input bit check_reads, input bit any_slot);
    logic [127:0] header;
    logic [35:0] slot;
    logic [31:0] pixel;
    header = u_mem.peek(hdr_word(tile));
    slot = slot_word(tile) + 36'(16 * sub);
    if (port == 0)
      u_tex0.push(16'(tile), 2'(sub), check_pixels, check_reads, any_slot, header, slot);
    else
      u_tex1.push(16'(tile), 2'(sub), check_pixels, check_reads, any_slot, header, slot);
    /* verilator unroll_disable */
    for (int p = 0; p < 64; p++) begin
      pixel = check_pixels ? sub_pixel(tile_case[tile], sub, p) : 32'd0;
      if (port == 0)
        u_tex0.push_pixel(pixel);
      else
        u_tex1.push_pixel(pixel);
    end
  endtask

  // Ask for a sub-block; pixels and reads are checked when the tile is known
  task automatic request(input int port, input int tile, input int sub);
    bit known;
    known = tile_stable.exists(tile) && tile_stable[tile];
    ask(port, tile, sub, known, known, 1'b0);
  endtask

  // Ask for a sub-block whose pixels are free but whose reads follow its header in memory
  task automatic request_reads_only(input int port, input int tile, input int sub);
    ask(port, tile, sub, 1'b0, 1'b1, 1'b0);
  endtask

  // Ask for a sub-block with nothing checked but the pixel count, for bases that are about to change
  task automatic request_free(input int port, input int tile, input int sub);
    ask(port, tile, sub, 1'b0, 1'b0, 1'b1);
  endtask

  // Tiles started and requests taken up to a moment
  typedef struct {
    int started;
    int accepted0;
    int accepted1;
    realtime at;
  } port_mark_t;

  function automatic port_mark_t mark_ports();
    port_mark_t mark;
    mark.started = u_pix.started;
    mark.accepted0 = u_tex0.accepted;
    mark.accepted1 = u_tex1.accepted;
    mark.at = $realtime;
    return mark;
  endfunction

  // Check that the offered tile and requests are taken within a time of the mark
  task automatic expect_open(input port_mark_t mark, input bit pixel, input bit port0, input bit port1, input real limit_ns, input string what);
    realtime limit;
    limit = mark.at + limit_ns;
    while ((pixel && u_pix.started == mark.started) || (port0 && u_tex0.accepted == mark.accepted0) || (port1 && u_tex1.accepted == mark.accepted1)) begin
      if ($realtime > limit) begin
        fail($sformatf("%s: ports not open %0.0f ns later (pixel %0d, texture %0d %0d)", what, limit_ns,
                       u_pix.started - mark.started, u_tex0.accepted - mark.accepted0, u_tex1.accepted - mark.accepted1));
        return;
      end
      @(posedge clk);
    end
    $display("%s: ports open after %0.1f ns", what, $realtime - mark.at);
  endtask

  task automatic wait_tex_idle(input int timeout, input string what);
    longint unsigned limit;
    limit = cycle + longint'(timeout);
    while (!u_tex0.idle() || !u_tex1.idle()) begin
      if (cycle > limit) begin
        fail($sformatf("%s: texture requests not returned after %0d cycles (port 0 %0d waiting %0d in flight, port 1 %0d waiting %0d in flight)",
                       what, timeout, u_tex0.queued(), u_tex0.in_flight(), u_tex1.queued(), u_tex1.in_flight()));
        return;
      end
      @(posedge clk);
    end
  endtask

  // Wait until every queued tile has its header, then for STATUS.ENC_BUSY to read 0
  task automatic wait_encode_idle(input int timeout, input string what);
    longint unsigned limit;
    limit = cycle + longint'(timeout);
    while (u_pix.queued() > 0 || prog_order.size() > 0 || !u_mem.write_idle()) begin
      if (cycle > limit) begin
        fail($sformatf("%s: encoding not finished after %0d cycles (%0d tiles queued, %0d in progress)", what, timeout, u_pix.queued(), prog_order.size()));
        return;
      end
      @(posedge clk);
    end
    wait_status(ENC_BUSY, 0, 2000, what);
    while (written_tiles.size() > 0)
      tile_stable[written_tiles.pop_front()] = 1;
  endtask

  task automatic wait_pix_beat(input int tiles, input int beat, input int timeout, input string what);
    longint unsigned limit;
    limit = cycle + longint'(timeout);
    while (u_pix.started < tiles || (u_pix.started == tiles && u_pix.beat < beat)) begin
      if (cycle > limit) begin
        fail($sformatf("%s: pixel port reached tile %0d beat %0d only", what, u_pix.started, u_pix.beat));
        return;
      end
      @(posedge clk);
    end
  endtask

  // Keep a port busy with a list of sub-blocks
  bit streaming = 0;

  task automatic stream(input int port, input int first, input int count, input int step);
    int n;
    int tiles;
    int index;
    tiles = set_count[DECODE];
    n = 0;
    while (streaming && (count == 0 || n < count)) begin
      if ((port == 0 ? u_tex0.queued() : u_tex1.queued()) < 2) begin
        index = (first + n * step) % (4 * tiles);
        request(port, int'(vec_tile[case_of(DECODE, index / 4)]), index % 4);
        n++;
      end else
        @(posedge clk);
    end
  endtask

  function automatic real mean_spacing(input longint unsigned times [$], input int first, input int last);
    if (last <= first || last >= times.size())
      return 0.0;
    return real'(times[last] - times[first]) / real'(last - first);
  endfunction

  // Steady L2 read latency, cycles from the AR handshake to RVALID
  int steady_read_min = 40;
  int steady_read_max = 46;

  // Sustained workload with both decoder lanes busy
  task automatic test_workload();
    real tile_cycles;
    real sub0;
    real sub1;
    real subblock_cycles;
    int tile0;
    int done0;
    int done1;

    bring_up(BODY_A, HDR_A);
    preload_set(DECODE);
    l2_steady();

    tile0 = u_pix.started;
    done0 = u_tex0.completed;
    done1 = u_tex1.completed;
    /* verilator unroll_disable */
    for (int i = 0; i < set_count[WORKLOAD]; i++)
      encode(int'(vec_tile[case_of(WORKLOAD, i)]), case_of(WORKLOAD, i));
    $display("workload: %0d tiles queued at cycle %0d", set_count[WORKLOAD], cycle);
    streaming = 1;
    fork
      stream(0, 0, 48, 1);
      stream(1, 48, 48, 3);
    join_none
    wait_clk(1000);
    expect_status(ENC_BUSY | ENC_ON | ERRORS, ENC_BUSY | ENC_ON, "workload");
    wait_encode_idle(20000, "workload");
    wait_tex_idle(20000, "workload");
    streaming = 0;
    $display("workload: encode and decode done at cycle %0d, %0d headers checked, %0d body writes", cycle, headers_checked, body_writes);

    tile_cycles = mean_spacing(u_pix.start_cycle, tile0 + 8, tile0 + set_count[WORKLOAD] - 1);
    sub0 = mean_spacing(u_tex0.done_cycle, done0 + 8, done0 + 47);
    sub1 = mean_spacing(u_tex1.done_cycle, done1 + 8, done1 + 47);
    subblock_cycles = sub0 > sub1 ? sub0 : sub1;
    $display("workload: sub-block cycles lane 0 %0.2f lane 1 %0.2f", sub0, sub1);
    $display("FIGURE tile_cycles %0.2f", tile_cycles);
    $display("FIGURE subblock_cycles %0.2f", subblock_cycles);
    if (tile_cycles > 64.0 || tile_cycles == 0.0)
      fail($sformatf("workload: tile_cycles %0.2f above 64", tile_cycles));
    if (subblock_cycles > 64.0 || subblock_cycles == 0.0)
      fail($sformatf("workload: subblock_cycles %0.2f above 64", subblock_cycles));

    // Read back some of the tiles that the block wrote
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++)
      for (int s = 0; s < 4; s++)
        request(s % 2, int'(vec_tile[case_of(WORKLOAD, 5 * i)]), s);
    wait_tex_idle(20000, "workload read-back");
    expect_status(ERRORS | ENC_BUSY, 0, "workload end");
  endtask

  // Place a tile at other bases, leaving the current ones as they are
  task automatic preload_set_at(input int set, input logic [39:0] body, input logic [39:0] hdr);
    logic [31:0] saved [4];
    saved = '{u_apb.reg_body_lo, u_apb.reg_body_hi, u_apb.reg_hdr_lo, u_apb.reg_hdr_hi};
    u_apb.reg_body_lo = {body[31:10], 10'd0};
    u_apb.reg_body_hi = {24'd0, body[39:32]};
    u_apb.reg_hdr_lo = {hdr[31:4], 4'd0};
    u_apb.reg_hdr_hi = {24'd0, hdr[39:32]};
    preload_set(set);
    u_apb.reg_body_lo = saved[0];
    u_apb.reg_body_hi = saved[1];
    u_apb.reg_hdr_lo = saved[2];
    u_apb.reg_hdr_hi = saved[3];
  endtask

  // Rewrite a tile in memory as another slice would, behind the cache
  task automatic overwrite(input int tile, input int k);
    u_mem.clear(slot_word(tile), 64);
    preload(tile, k);
    tile_stable[tile] = 0;
  endtask

  function automatic int fills_of(input int tile);
    return u_mem.fills(hdr_word(tile));
  endfunction

  task automatic wait_fills(input int tile, input int count, input int timeout, input string what);
    longint unsigned limit;
    limit = cycle + longint'(timeout);
    while (fills_of(tile) < count) begin
      if (cycle > limit) begin
        fail($sformatf("%s: no header fill of tile %0d", what, tile));
        return;
      end
      @(posedge clk);
    end
  endtask

  task automatic wait_ns(input real ns);
    #(ns);
  endtask

  task automatic requeue_lost();
    int tile;
    while (lost_tiles.size() > 0) begin
      tile = lost_tiles.pop_front();
      encode(tile, queued_case[tile]);
    end
  endtask

  task automatic wait_ack(input logic value, input int timeout, input string what);
    longint unsigned limit;
    limit = cycle + longint'(timeout);
    while (pwr_ack !== value) begin
      if (cycle > limit) begin
        fail($sformatf("%s: pwr_ack not %b after %0d cycles", what, value, timeout));
        return;
      end
      @(posedge clk);
    end
  endtask

  task automatic l2_steady();
    u_mem.aw_ready_pct = 100;
    u_mem.w_ready_pct = 100;
    u_mem.ar_ready_pct = 100;
    u_mem.b_lat_min = 30;
    u_mem.b_lat_max = 36;
    u_mem.r_lat_min = steady_read_min;
    u_mem.r_lat_max = steady_read_max;
    u_mem.reorder = 0;
    u_mem.interleave = 0;
  endtask

  task automatic l2_random(input int ready_pct, input int latency);
    u_mem.aw_ready_pct = ready_pct;
    u_mem.w_ready_pct = ready_pct;
    u_mem.ar_ready_pct = ready_pct;
    u_mem.b_lat_min = 1;
    u_mem.b_lat_max = latency;
    u_mem.r_lat_min = 1;
    u_mem.r_lat_max = latency;
    u_mem.reorder = 1;
    u_mem.interleave = 1;
  endtask

  // Hold the write path while each packer tile goes in, so that its target
  // lane stops with a luma word waiting and both spare dwords full. After
  // the release, a spare dword drains into the next word's fourth dword in
  // the step whose code ends on a dword boundary, and only the spare queue
  // then closes the word. The tile is checked against the model as usual.
  task automatic packer_tiles();
    int started;
    longint unsigned limit;

    /* verilator unroll_disable */
    for (int i = 0; i < set_count[PACKER]; i++) begin
      u_mem.aw_ready_pct = 0;
      u_mem.w_ready_pct = 0;

      // Park one word in each output register ahead of the target
      encode(int'(vec_tile[case_of(EDGE, 0)]), case_of(EDGE, 0));
      while (u_pix.queued() > 0)
        @(posedge clk);

      started = u_pix.started;
      encode(int'(vec_tile[case_of(PACKER, i)]), case_of(PACKER, i));
      limit = cycle + 2000;
      while (u_pix.started == started || u_pix.in_tile()) begin
        if (cycle > limit) begin
          fail($sformatf("packer: tile %0d not taken behind the held write path", i));
          break;
        end
        @(posedge clk);
      end
      wait_clk(200);
      u_mem.aw_ready_pct = 100;
      u_mem.w_ready_pct = 100;
      wait_encode_idle(5000, "packer");
    end
    $display("packer: %0d tiles written through a held write path, %0d headers checked", set_count[PACKER], headers_checked);
  endtask

  // Every sub-block of these tiles turns raw on its final code, so the
  // decision comes in the flush step while the bus is behind and coded
  // words of the sub-block still wait in the output registers
  task automatic final_tiles();
    int tile0;

    l2_steady();
    u_mem.aw_ready_pct = 50;
    u_mem.w_ready_pct = 50;
    u_pix.gap_pct = 0;
    wait_encode_idle(20000, "final");
    tile0 = headers_checked;
    /* verilator unroll_disable */
    for (int i = 0; i < set_count[FINAL]; i++)
      encode(int'(vec_tile[case_of(FINAL, i)]), case_of(FINAL, i));
    wait_encode_idle(20000, "final");
    $display("final: %0d tiles raw on the final code of every sub-block, %0d headers checked", set_count[FINAL], headers_checked - tile0);
  endtask

  // A tile index sent twice in a row, scored apart from the encode
  // scoreboard, which holds one copy of a tile at a time. The second copy's
  // words may land before the first copy's header, so only the final
  // memory image is compared.
  int repeat_tile;
  int repeat_case [2];
  int repeat_starts;
  int repeat_headers;

  function automatic void repeat_events();
    logic [35:0] addr;
    int w;
    logic [15:0] allowed;

    // Count the starts
    while (u_pix.new_starts.size() > 0) begin
      if (int'(u_pix.new_starts[0]) != repeat_tile)
        fail($sformatf("repeat: tile %0d started, only tile %0d was queued", u_pix.new_starts[0], repeat_tile));
      repeat_starts++;
      void'(u_pix.new_starts.pop_front());
    end

    // Check body strobes and both headers
    while (u_mem.log_addr.size() > 0) begin
      addr = u_mem.log_addr[0];
      if (u_mem.log_id[0] == 4'd0) begin
        body_writes++;
        w = int'(addr[5:0]);
        allowed = vec_strb[64 * repeat_case[0] + w] | vec_strb[64 * repeat_case[1] + w];
        if (addr[35:6] != slot_word(repeat_tile)[35:6])
          fail($sformatf("repeat: body write to %h outside the slot of tile %0d", {addr, 4'h0}, repeat_tile));
        else if ((u_mem.log_strb[0] & ~allowed) != 0)
          fail($sformatf("repeat: tile %0d word %0d written with strobes %h, neither copy writes them", repeat_tile, w, u_mem.log_strb[0]));
      end else if (addr != hdr_word(repeat_tile) || repeat_headers > 1)
        fail($sformatf("repeat: header write %0d to %h, tile %0d has its header at %h", repeat_headers, {addr, 4'h0}, repeat_tile, {hdr_word(repeat_tile), 4'h0}));
      else begin
        if (u_mem.log_data[0] !== vec_hdr[repeat_case[repeat_headers]])
          fail($sformatf("repeat: tile %0d header %0d is %h, expected %h", repeat_tile, repeat_headers, u_mem.log_data[0], vec_hdr[repeat_case[repeat_headers]]));
        repeat_headers++;
      end
      void'(u_mem.log_addr.pop_front());
      void'(u_mem.log_data.pop_front());
      void'(u_mem.log_strb.pop_front());
      void'(u_mem.log_id.pop_front());
    end
  endfunction

  // Compare the header and every byte that the second copy strobes
  function automatic void repeat_memory();
    int k;
    logic [127:0] word;
    logic [15:0] marks;
    logic [15:0] strobes;
    k = repeat_case[1];
    if (u_mem.peek(hdr_word(repeat_tile)) !== vec_hdr[k])
      fail($sformatf("repeat: tile %0d header reads %h, the second copy's is %h", repeat_tile, u_mem.peek(hdr_word(repeat_tile)), vec_hdr[k]));
    /* verilator unroll_disable */
    for (int w = 0; w < 64; w++) begin
      word = u_mem.peek(slot_word(repeat_tile) + 36'(w));
      marks = u_mem.peek_written(slot_word(repeat_tile) + 36'(w));
      strobes = vec_strb[64 * k + w];
      /* verilator unroll_disable */
      for (int b = 0; b < 16; b++)
        if (strobes[b] && (!marks[b] || word[8 * b +: 8] !== vec_body[64 * k + w][8 * b +: 8])) begin
          fail($sformatf("repeat: tile %0d body word %0d is %h, the second copy writes %h under strobes %h", repeat_tile, w, word, vec_body[64 * k + w], strobes));
          return;
        end
    end
  endfunction

  // Send each pair at full rate, the second copy right behind the first.
  // A repeat pair turns sub-block s raw late in the first copy and codes the
  // second, and a flip pair codes the first and turns every sub-block of
  // the second raw on its final code. Once STATUS.ENC_BUSY reads 0 after the
  // last beat, memory and the texture ports must give the second copy.
  task automatic repeat_tiles(input int set, input int ready_pct);
    longint unsigned limit;

    l2_steady();
    u_mem.aw_ready_pct = ready_pct;
    u_mem.w_ready_pct = ready_pct;
    u_pix.gap_pct = 0;
    u_tex0.stall_pct = 0;
    u_tex1.stall_pct = 0;
    wait_encode_idle(20000, "repeat");
    /* verilator unroll_disable */
    for (int pair = 0; pair < set_count[set] / 2; pair++) begin
      repeat_case[0] = case_of(set, 2 * pair);
      repeat_case[1] = case_of(set, 2 * pair + 1);
      repeat_tile = int'(vec_tile[repeat_case[0]]);
      if (int'(vec_tile[repeat_case[1]]) != repeat_tile)
        fail($sformatf("repeat: cases %0d and %0d hold different tiles", 2 * pair, 2 * pair + 1));
      repeat_starts = 0;
      repeat_headers = 0;
      repeat_on = 1;
      encode(repeat_tile, repeat_case[0]);
      encode(repeat_tile, repeat_case[1]);

      // Poll STATUS from the second copy's last beat
      limit = cycle + 2000;
      while (u_pix.queued() > 0) begin
        if (cycle > limit) begin
          fail($sformatf("repeat: tile %0d not taken twice", repeat_tile));
          break;
        end
        @(posedge clk);
      end
      wait_status(ENC_BUSY, 0, 5000, "repeat");
      if (repeat_starts != 2 || repeat_headers != 2)
        fail($sformatf("repeat: tile %0d had %0d starts and %0d header writes when ENC_BUSY read 0, expected 2 and 2", repeat_tile, repeat_starts, repeat_headers));
      repeat_memory();

      // Read the tile back on both ports
      tile_case[repeat_tile] = repeat_case[1];
      tile_stable[repeat_tile] = 1;
      /* verilator unroll_disable */
      for (int s = 0; s < 4; s++)
        request(s % 2, repeat_tile, s);
      wait_tex_idle(5000, "repeat");
      wait_encode_idle(5000, "repeat");
      repeat_on = 0;
      $display("repeat: %s pair %0d, tile %0d sent twice, done at cycle %0d", set_name[set], pair, repeat_tile, cycle);
    end
  endtask

  // Coded tiles of one body size band at full rate, B responses after 10
  // to 16 cycles. The first eight tiles fill the pipeline and are not timed.
  task automatic band_rate(input int first, input int count, input int low, input int high);
    int tile0;
    int k;
    int beats;
    int misfits;
    real tile_cycles;

    l2_steady();
    u_mem.b_lat_min = 10;
    u_mem.b_lat_max = 16;
    u_pix.gap_pct = 0;
    wait_encode_idle(20000, "band");
    tile0 = u_pix.started;
    misfits = 0;
    /* verilator unroll_disable */
    for (int i = first; i < first + count; i++) begin
      k = case_of(BAND, i);
      beats = 0;
      /* verilator unroll_disable */
      for (int w = 0; w < 64; w++)
        beats += int'(vec_strb[64 * k + w] != 16'd0);
      if (beats < low || beats > high || vec_hdr[k][83:80] != 4'd0)
        misfits++;
      encode(int'(vec_tile[k]), k);
    end
    if (misfits != 0)
      fail($sformatf("band: %0d of cases %0d to %0d are raw or outside %0d to %0d body beats", misfits, first, first + count - 1, low, high));
    wait_encode_idle(20000, "band");
    tile_cycles = mean_spacing(u_pix.start_cycle, tile0 + 8, tile0 + count - 1);
    $display("band: %0d to %0d body beats, tile_cycles %0.2f", low, high, tile_cycles);
    if (tile_cycles > 64.0 || tile_cycles == 0.0)
      fail($sformatf("band: %0d to %0d body beats, tile_cycles %0.2f above 64", low, high, tile_cycles));
  endtask

  // Mixed, edge and raw tiles under random gaps, back-pressure, latency and reordering
  task automatic test_stress();
    logic [39:0] body;
    logic [39:0] hdr;
    int tile0;
    int tile;
    real raw_cycles;

    body = {4'(between(1, 14)), 26'(random()), 10'd0};
    hdr = {4'(between(1, 14)), 32'(random()), 4'd0};
    if (body[39:36] == hdr[39:36])
      hdr[39:36] = body[39:36] ^ 4'h8;
    bring_up(body, hdr);
    preload_set(DECODE);
    l2_random(70, 150);
    u_pix.gap_pct = 25;
    u_tex0.stall_pct = 30;
    u_tex1.stall_pct = 30;
    u_tex0.req_gap_pct = 20;
    u_tex1.req_gap_pct = 20;

    /* verilator unroll_disable */
    for (int i = 0; i < set_count[MIXED]; i++)
      encode(int'(vec_tile[case_of(MIXED, i)]), case_of(MIXED, i));
    /* verilator unroll_disable */
    for (int i = 0; i < set_count[EDGE]; i++)
      encode(int'(vec_tile[case_of(EDGE, i)]), case_of(EDGE, i));
    $display("stress: %0d mixed and edge tiles queued", set_count[MIXED] + set_count[EDGE]);
    streaming = 1;
    fork
      stream(0, between(0, 95), 40, 5);
      stream(1, between(0, 95), 40, 7);
    join_none
    wait_clk(800);
    expect_status(ENC_BUSY | ENC_ON, ENC_BUSY | ENC_ON, "stress");
    wait_encode_idle(100000, "stress");
    wait_tex_idle(100000, "stress");
    streaming = 0;
    $display("stress: mixed and edge done at cycle %0d, %0d headers checked", cycle, headers_checked);

    // Raw tiles at full rate, for the rate of 64-beat tiles
    u_pix.gap_pct = 0;
    l2_steady();
    tile0 = u_pix.started;
    /* verilator unroll_disable */
    for (int i = 0; i < set_count[RAW]; i++)
      encode(int'(vec_tile[case_of(RAW, i)]), case_of(RAW, i));
    wait_encode_idle(100000, "stress raw");
    raw_cycles = mean_spacing(u_pix.start_cycle, tile0 + 1, tile0 + set_count[RAW] - 1);
    $display("stress: raw tile_cycles %0.2f", raw_cycles);

    // Packer tiles behind a held write path
    packer_tiles();
    final_tiles();

    // Read back every sub-block that the block wrote
    l2_random(70, 150);
    /* verilator unroll_disable */
    for (int set = MIXED; set <= FINAL; set++) begin
      if (set == FRONTLOAD || set == DECODE || set == REPEAT || set == BAND)
        continue;
      /* verilator unroll_disable */
      for (int i = 0; i < set_count[set]; i++) begin
        tile = int'(vec_tile[case_of(set, i)]);
        /* verilator unroll_disable */
        for (int s = 0; s < 4; s++)
          request(between(0, 1), tile, s);
      end
    end
    $display("stress: reading back %0d sub-blocks", u_tex0.queued() + u_tex1.queued());
    wait_tex_idle(200000, "stress read-back");

    // Decode behind a slow and uneven L2
    l2_random(40, 400);
    u_tex0.stall_pct = 40;
    u_tex1.stall_pct = 40;
    /* verilator unroll_disable */
    for (int i = 0; i < 48; i++)
      request(i % 2, 1000 + between(0, 23), between(0, 3));
    wait_tex_idle(200000, "stress slow L2");
    expect_status(ERRORS | ENC_BUSY, 0, "stress end");
    band_rate(0, 48, 56, 63);
    band_rate(48, 48, 41, 55);
    repeat_tiles(REPEAT, 100);
    repeat_tiles(FLIP, 50);
  endtask

  // Coded tiles of 64 body beats, read back on both lanes
  task automatic test_frontload();
    int tile0;
    int done0;
    int done1;
    int raw_blocks;
    int tile;
    real sub0;
    real sub1;

    bring_up(BODY_B, HDR_B);
    l2_steady();
    tile0 = u_pix.started;
    raw_blocks = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < set_count[FRONTLOAD]; i++) begin
      encode(int'(vec_tile[case_of(FRONTLOAD, i)]), case_of(FRONTLOAD, i));
      raw_blocks += $countones(vec_hdr[case_of(FRONTLOAD, i)][83:80]);
    end
    if (raw_blocks != 0)
      fail($sformatf("frontload: the set holds %0d raw sub-blocks, so it measures no coded rate", raw_blocks));
    wait_encode_idle(50000, "frontload");
    $display("frontload: tile_cycles %0.2f", mean_spacing(u_pix.start_cycle, tile0 + 1, tile0 + set_count[FRONTLOAD] - 1));

    done0 = u_tex0.completed;
    done1 = u_tex1.completed;
    /* verilator unroll_disable */
    for (int pass = 0; pass < 2; pass++)
      for (int i = 0; i < 4 * set_count[FRONTLOAD]; i++) begin
        tile = int'(vec_tile[case_of(FRONTLOAD, i / 4)]);
        request(0, tile, i % 4);
        tile = int'(vec_tile[case_of(FRONTLOAD, set_count[FRONTLOAD] - 1 - i / 4)]);
        request(1, tile, 3 - i % 4);
      end
    wait_tex_idle(50000, "frontload");
    sub0 = mean_spacing(u_tex0.done_cycle, done0 + 8, done0 + 8 * set_count[FRONTLOAD] - 1);
    sub1 = mean_spacing(u_tex1.done_cycle, done1 + 8, done1 + 8 * set_count[FRONTLOAD] - 1);
    $display("frontload: subblock_cycles lane 0 %0.2f lane 1 %0.2f", sub0, sub1);
    $display("FIGURE subblock_cycles %0.2f", (sub0 > sub1) ? sub0 : sub1);
    if (sub0 == 0.0 || sub1 == 0.0)
      fail("frontload: no sub-block rate was measured");
    else if (sub0 > 64.0 || sub1 > 64.0)
      fail($sformatf("frontload: subblock_cycles %0.2f above 64", (sub0 > sub1) ? sub0 : sub1));

    frontload_misses();
    decode_rates();
    expect_status(ERRORS | ENC_BUSY, 0, "frontload end");
  endtask

  // Set the L2's own read latency and order
  task automatic l2_reads(input int low, input int high, input bit oldest);
    u_mem.ar_ready_pct = 100;
    u_mem.r_lat_min = low;
    u_mem.r_lat_max = high;
    u_mem.reorder = 0;
    u_mem.interleave = 0;
    u_mem.oldest_first = oldest;
    u_mem.first_ready = 0;
  endtask

  // Pick coded sub-blocks of four-beat substreams
  function automatic bit four_beat(input int k, input int sub);
    int end_offset;
    if (vec_hdr[k][80 + sub])
      return 0;
    /* verilator unroll_disable */
    for (int c = 0; c < 4; c++) begin
      end_offset = int'(vec_hdr[k][5 * (4 * sub + c) +: 5]);
      if (end_offset < 13 || end_offset > 16)
        return 0;
    end
    return 1;
  endfunction

  function automatic int four_beat_sub(input int k, input int n);
    int subs [$];
    /* verilator unroll_disable */
    for (int s = 0; s < 4; s++)
      if (four_beat(k, s))
        subs.push_back(s);
    if (subs.size() == 0)
      return -1;
    return subs[n % subs.size()];
  endfunction

  int miss_phases = 0;

  // Time both ports over fresh tiles, skipping each port's first eight
  // sub-blocks. With three_in_four set, each group of four requests reads
  // tiles a, b and c and then a again. A raw_port of 0 or 1 reads raw
  // sub-blocks on that port instead.
  task automatic miss_rate(input string what, input int requests, input bit three_in_four, input int raw_port = -1);
    int base;
    int done0;
    int done1;
    int tile;
    int slot;
    int k;
    int sub;
    int misses;
    int fresh [$];
    real sub0;
    real sub1;

    // Place fresh tiles apart from every cached one
    base = 4096 + 512 * miss_phases;
    miss_phases++;
    done0 = u_tex0.completed;
    done1 = u_tex1.completed;
    /* verilator unroll_disable */
    for (int i = 0; i < requests; i++)
      for (int port = 0; port < 2; port++) begin
        slot = three_in_four ? 3 * (i / 4) + (i % 4 == 3 ? 0 : i % 4) : i;
        tile = base + 128 * port + slot;
        if (port == raw_port) begin
          k = case_of(RAW, (slot + 3 * port) % set_count[RAW]);
          sub = slot % 4;
          if (!vec_hdr[k][80 + sub]) begin
            fail($sformatf("%s: raw case %0d sub-block %0d is coded", what, k, sub));
            return;
          end
        end else begin
          k = case_of(FRONTLOAD, (slot + 3 * port) % set_count[FRONTLOAD]);
          sub = four_beat_sub(k, (three_in_four && i % 4 == 3) ? slot + 1 : slot);
        end
        if (sub < 0) begin
          fail($sformatf("%s: frontload case %0d has no sub-block of four-beat substreams", what, k));
          return;
        end
        if (!three_in_four || i % 4 != 3) begin
          preload(tile, k);
          fresh.push_back(tile);
        end
        request(port, tile, sub);
      end
    $display("%s: %0d requests a port queued at cycle %0d", what, requests, cycle);
    wait_tex_idle(300 * requests, what);

    misses = 0;
    foreach (fresh[i])
      misses += fills_of(fresh[i]);
    sub0 = mean_spacing(u_tex0.done_cycle, done0 + 8, done0 + requests - 1);
    sub1 = mean_spacing(u_tex1.done_cycle, done1 + 8, done1 + requests - 1);
    $display("%s: subblock_cycles lane 0 %0.2f lane 1 %0.2f, %0d fills for %0d requests", what, sub0, sub1, misses, 2 * requests);
    if (sub0 == 0.0 || sub1 == 0.0)
      fail($sformatf("%s: no sub-block rate was measured", what));
    else if (sub0 > 64.0 || sub1 > 64.0)
      fail($sformatf("%s: subblock_cycles %0.2f above 64", what, (sub0 > sub1) ? sub0 : sub1));
  endtask

  // Time one port that alternates raw and coded sub-blocks against one
  // that reads coded ones only. Tiles come in pairs, a raw tile and a coded
  // one, read as raw 0, coded 0, raw 1, coded 1 and so on, or in runs of
  // two or more of each kind. With cached set, every header is read once
  // before the timed requests. Otherwise each tile is fresh, so
  // misses_every_request gives a miss on every request and its clear value
  // one miss in four.
  task automatic mixed_rate(input string what, input int mixed_port, input bit cached, input bit misses_every_request,
                            input int run = 1, input int coded_set = FRONTLOAD, input bit bounded = 0);
    int requests;
    int base;
    int done0;
    int done1;
    int reads;
    int position;
    int number;
    int tile;
    int k;
    int sub;
    int fresh [$];
    bit placed [int];
    int tiles [2][$];
    int subs [2][$];

    requests = 96;
    reads = misses_every_request ? 1 : 4;
    base = 4096 + 512 * miss_phases;
    miss_phases++;

    // Pick each port's tiles and sub-blocks
    /* verilator unroll_disable */
    for (int i = 0; i < requests; i++)
      for (int port = 0; port < 2; port++) begin
        if (port == mixed_port) begin
          position = (i / (2 * run)) * run + i % run;
          number = position / reads;
          tile = base + 128 * port + 64 * ((i / run) % 2) + number;
          if ((i / run) % 2 == 0) begin
            k = case_of(RAW, (number + 3 * port) % set_count[RAW]);
            sub = position % 4;
            if (!vec_hdr[k][80 + sub]) begin
              fail($sformatf("%s: raw case %0d sub-block %0d is coded", what, k, sub));
              return;
            end
          end else begin
            k = case_of(coded_set, (number + 3 * port) % set_count[coded_set]);
            sub = four_beat_sub(k, position);
          end
        end else begin
          number = i / reads;
          tile = base + 128 * port + number;
          k = case_of(coded_set, (number + 5 * port) % set_count[coded_set]);
          sub = four_beat_sub(k, i);
        end
        if (sub < 0) begin
          fail($sformatf("%s: %s case %0d has no sub-block of four-beat substreams", what, set_name[coded_set], k));
          return;
        end
        if (!placed.exists(tile)) begin
          placed[tile] = 1;
          preload(tile, k);
          fresh.push_back(tile);
        end
        tiles[port].push_back(tile);
        subs[port].push_back(sub);
      end

    // Read every header once, untimed
    if (cached) begin
      foreach (fresh[i])
        request(i % 2, fresh[i], 0);
      wait_tex_idle(300 * fresh.size(), what);
    end

    done0 = u_tex0.completed;
    done1 = u_tex1.completed;
    /* verilator unroll_disable */
    for (int i = 0; i < requests; i++)
      for (int port = 0; port < 2; port++)
        request(port, tiles[port][i], subs[port][i]);
    $display("%s: %0d requests a port queued at cycle %0d", what, requests, cycle);
    if (bounded)
      judge_bounded(what, done0, done1, requests, 1);
    else
      judge_rate(what, done0, done1, requests);
  endtask

  // Wait for both ports' requests, then print their rate from the ninth
  // request on and fail above 64. The L2's longest wait is also taken from
  // the ninth request on, from an AR to its first beat and without the
  // cycles in which RREADY held a beat.
  task automatic judge_rate(input string what, input int done0, input int done1, input int requests);
    real sub0;
    real sub1;
    longint unsigned limit;

    limit = cycle + longint'(300 * requests);
    while ((u_tex0.completed < done0 + 8 || u_tex1.completed < done1 + 8) && cycle < limit)
      @(posedge clk);
    u_mem.r_wait_max = 0;
    wait_tex_idle(300 * requests, what);

    sub0 = mean_spacing(u_tex0.done_cycle, done0 + 8, done0 + requests - 1);
    sub1 = mean_spacing(u_tex1.done_cycle, done1 + 8, done1 + requests - 1);
    $display("%s: subblock_cycles lane 0 %0.2f lane 1 %0.2f, L2 wait up to %0d cycles", what, sub0, sub1, u_mem.r_wait_max);
    if (sub0 == 0.0 || sub1 == 0.0)
      fail($sformatf("%s: no sub-block rate was measured", what));
    else if (sub0 > 64.0 || sub1 > 64.0)
      fail($sformatf("%s: subblock_cycles %0.2f above 64", what, (sub0 > sub1) ? sub0 : sub1));
  endtask

  // Set the L2's latency, picking among the ready reads of different IDs
  // at random, beat by beat
  task automatic l2_shuffled(input int low, input int high);
    l2_reads(low, high, 0);
    u_mem.reorder = 1;
    u_mem.interleave = 1;
  endtask

  // Place tiles drawn from a set for both ports and read each header once, untimed
  task automatic cache_tiles(input string what, input int set, input int count, ref int tiles [2][$]);
    int base;
    int tile;
    base = 4096 + 512 * miss_phases;
    miss_phases++;
    /* verilator unroll_disable */
    for (int n = 0; n < count; n++)
      for (int port = 0; port < 2; port++) begin
        tile = base + 128 * port + n;
        preload(tile, case_of(set, between(0, set_count[set] - 1)));
        tiles[port].push_back(tile);
        request(port, tile, 0);
      end
    wait_tex_idle(300 * count, what);
  endtask

  // Time both ports on dense sub-blocks, four requests a tile at random
  // sub-blocks, with port 1 starting up to 63 cycles after port 0
  task automatic dense_rate(input string what, input int requests);
    int tiles [2][$];
    int done0;
    int done1;
    int delay;

    cache_tiles(what, DENSE, requests / 4, tiles);
    done0 = u_tex0.completed;
    done1 = u_tex1.completed;
    delay = between(0, 63);
    /* verilator unroll_disable */
    for (int i = 0; i < requests; i++)
      request(0, tiles[0][i / 4], between(0, 3));
    repeat (delay) @(posedge clk);
    /* verilator unroll_disable */
    for (int i = 0; i < requests; i++)
      request(1, tiles[1][i / 4], between(0, 3));
    $display("%s: %0d requests a port queued, port 1 %0d cycles after port 0", what, requests, delay);
    judge_rate(what, done0, done1, requests);
  endtask

  // Time both ports on tiles drawn from the sized or late set, each tile's
  // four sub-blocks in turn
  task automatic sized_rate(input string what, input int requests, input int set = SIZED);
    int tiles [2][$];
    int done0;
    int done1;

    cache_tiles(what, set, requests / 4, tiles);
    done0 = u_tex0.completed;
    done1 = u_tex1.completed;
    /* verilator unroll_disable */
    for (int i = 0; i < requests; i++)
      for (int port = 0; port < 2; port++)
        request(port, tiles[port][i / 4], i % 4);
    $display("%s: %0d requests a port queued at cycle %0d", what, requests, cycle);
    judge_rate(what, done0, done1, requests);
  endtask

  // Set the L2's latency and answer first, among the heads of its IDs, the
  // read whose latency ran out first
  task automatic l2_first_ready(input int low, input int high);
    l2_reads(low, high, 1);
    u_mem.first_ready = 1;
  endtask

  // Wait for both ports' requests, then print their rate over the sub-blocks
  // from the ninth request on and the L2's longest wait for a first beat
  // offered after either port's eighth sub-block, counted as in judge_rate. A
  // phase whose wait passes the stated 60 cycles fails as outside the L2
  // conditions and is not judged on its rate. A rate above 64 fails.
  // The phases in which the L2 returns one lane's beats ahead of the other's
  // (held = 1) also print their rate as FIGURE rhold_subblock_cycles, which
  // the sign-off holds to 64 as a goal.
  localparam int L2_BOUND = 60;

  task automatic judge_bounded(input string what, input int done0, input int done1, input int requests, input bit held = 0);
    real sub0;
    real sub1;
    longint unsigned limit;

    // Count the waits of first beats from the start of the timed sub-blocks
    limit = cycle + longint'(300 * requests);
    while (u_tex0.completed < done0 + 8 && u_tex1.completed < done1 + 8 && cycle < limit)
      @(posedge clk);
    u_mem.r_wait_max = 0;
    wait_tex_idle(300 * requests, what);
    sub0 = mean_spacing(u_tex0.done_cycle, done0 + 7, done0 + requests - 1);
    sub1 = mean_spacing(u_tex1.done_cycle, done1 + 7, done1 + requests - 1);
    $display("%s: subblock_cycles lane 0 %0.3f lane 1 %0.3f over %0d sub-blocks a port, L2 wait up to %0d cycles",
             what, sub0, sub1, requests - 8, u_mem.r_wait_max);
    if (u_mem.r_wait_max > L2_BOUND)
      fail($sformatf("%s: a first beat came %0d cycles after its AR, outside the stated %0d, so the rate is not judged",
                     what, u_mem.r_wait_max, L2_BOUND));
    else if (sub0 == 0.0 || sub1 == 0.0)
      fail($sformatf("%s: no sub-block rate was measured", what));
    else begin
      if (held)
        $display("FIGURE rhold_subblock_cycles %0.3f", (sub0 > sub1) ? sub0 : sub1);
      if (sub0 > 64.0 || sub1 > 64.0)
        fail($sformatf("%s: subblock_cycles %0.3f above 64", what, (sub0 > sub1) ? sub0 : sub1));
    end
  endtask

  // Count the header fills of placed tiles, and fail when timed requests missed
  function automatic int fills_of_all(ref int tiles [2][$], ref int more [$]);
    int count;
    count = 0;
    foreach (tiles[port, i])
      count += fills_of(tiles[port][i]);
    foreach (more[i])
      count += fills_of(more[i]);
    return count;
  endfunction

  task automatic expect_hits(input string what, input int prior, input int later);
    if (later != prior)
      fail($sformatf("%s: %0d header fills during the timed requests, where every header should hit", what, later - prior));
  endtask

  // Time both ports on coded tiles of a set, four requests a tile at random
  // sub-blocks, port 1 starting delay cycles after port 0 (0 to 63 at random
  // for a negative delay). A raw_port of 0 or 1 reads two raw sub-blocks,
  // then two coded ones, in turn on that port.
  task automatic bounded_rate(input string what, input int set, input int requests, input int delay, input int raw_port = -1);
    int tiles [2][$];
    int raw_tiles [$];
    int port_tiles [2][$];
    int port_subs [2][$];
    int raw_reads;
    int fills;
    int base;
    int tile;
    int sub;
    int done0;
    int done1;

    cache_tiles(what, set, requests / 4, tiles);

    // Place the raw tiles behind the port's coded ones, on cache entries of their own
    if (raw_port >= 0) begin
      base = 4096 + 512 * (miss_phases - 1) + 128 * raw_port + requests / 4;
      /* verilator unroll_disable */
      for (int n = 0; n < set_count[RAW]; n++) begin
        preload(base + n, case_of(RAW, n));
        raw_tiles.push_back(base + n);
        request(raw_port, base + n, 0);
      end
      wait_tex_idle(300 * set_count[RAW], what);
    end

    // Pick each port's sub-blocks
    raw_reads = 0;
    /* verilator unroll_disable */
    for (int port = 0; port < 2; port++)
      for (int i = 0; i < requests; i++) begin
        if (port == raw_port && (i / 2) % 2 == 0) begin
          tile = raw_tiles[(raw_reads / 4) % raw_tiles.size()];
          sub = raw_reads % 4;
          raw_reads++;
          if (!vec_hdr[tile_case[tile]][80 + sub]) begin
            fail($sformatf("%s: raw tile %0d sub-block %0d is coded", what, tile, sub));
            return;
          end
        end else begin
          tile = tiles[port][i / 4];
          sub = between(0, 3);
        end
        port_tiles[port].push_back(tile);
        port_subs[port].push_back(sub);
      end

    if (delay < 0)
      delay = between(0, 63);
    fills = fills_of_all(tiles, raw_tiles);
    done0 = u_tex0.completed;
    done1 = u_tex1.completed;
    /* verilator unroll_disable */
    for (int i = 0; i < requests; i++)
      request(0, port_tiles[0][i], port_subs[0][i]);
    repeat (delay) @(posedge clk);
    /* verilator unroll_disable */
    for (int i = 0; i < requests; i++)
      request(1, port_tiles[1][i], port_subs[1][i]);
    $display("%s: %0d requests a port queued, port 1 %0d cycles after port 0", what, requests, delay);
    judge_bounded(what, done0, done1, requests, 1);
    expect_hits(what, fills, fills_of_all(tiles, raw_tiles));
  endtask

  // Time both ports on switch tiles, each tile's four sub-blocks in turn
  task automatic switch_rate(input string what, input int requests);
    int tiles [2][$];
    int none [$];
    int fills;
    int done0;
    int done1;

    cache_tiles(what, SWITCH, requests / 4, tiles);
    fills = fills_of_all(tiles, none);
    done0 = u_tex0.completed;
    done1 = u_tex1.completed;
    /* verilator unroll_disable */
    for (int i = 0; i < requests; i++)
      for (int port = 0; port < 2; port++)
        request(port, tiles[port][i / 4], i % 4);
    $display("%s: %0d requests a port queued at cycle %0d", what, requests, cycle);
    judge_bounded(what, done0, done1, requests);
    expect_hits(what, fills, fills_of_all(tiles, none));
  endtask

  // Time dense, mixed, sized and late traffic. The shuffled phases, with an
  // L2 that reorders IDs and interleaves their beats, run only with
  // +shuffled, because the RTL misses them (testbench notes, Known misses).
  task automatic decode_rates();
    string range;
    bit shuffled;
    shuffled = $test$plusargs("shuffled");
    range = $sformatf("L2 %0d to %0d", steady_read_min, steady_read_max);
    if (steady_read_max <= 16) begin
      // Time dense tiles, alternating traffic, sized and late tiles at short latencies
      l2_reads(6, 40, 1);
      dense_rate("frontload dense, headers cached, L2 6 to 40 oldest first", 64);
      if (shuffled) begin
        l2_shuffled(13, 38);
        mixed_rate("frontload mixed on port 0, headers cached, L2 13 to 38 shuffled", 0, 1, 0, 1, DENSE);
      end
      l2_reads(8, 8, 1);
      sized_rate("frontload sized, headers cached, L2 8 oldest first", 64);
      sized_rate("frontload late switches, headers cached, L2 8 oldest first", 64, LATE);

      // Time front-loaded dense tiles with the first ready read answered first, then switch tiles
      l2_first_ready(6, 40);
      bounded_rate("frontload front, headers cached, L2 6 to 40 first ready", FRONT, 192, -1);
      bounded_rate("frontload dense, headers cached, L2 6 to 40 first ready", DENSE, 64, -1);
      l2_reads(8, 8, 1);
      switch_rate("frontload switch, headers cached, L2 8 oldest first", 64);
    end else if (steady_read_min >= 54) begin
      // Time dense tiles with interleaved bursts, then raw and coded pairs, sized and late tiles at long latencies
      if (shuffled) begin
        l2_shuffled(6, 40);
        dense_rate("frontload dense, headers cached, L2 6 to 40 shuffled", 64);
        l2_shuffled(47, 47);
        mixed_rate("frontload mixed on port 1 in twos, one miss in four, L2 47 shuffled", 1, 0, 0, 2, DENSE);
        l2_shuffled(steady_read_min, steady_read_max);
        mixed_rate({"frontload mixed on port 0 in twos, headers cached, ", range, " shuffled"}, 0, 1, 0, 2, DENSE);
      end
      l2_reads(steady_read_min, steady_read_max, 1);
      sized_rate({"frontload sized, headers cached, ", range, " oldest first"}, 64);
      sized_rate({"frontload late switches, headers cached, ", range, " oldest first"}, 64, LATE);
    end else begin
      // Time dense tiles up to 60 cycles, misses on every request up to 40, and sized tiles
      l2_reads(6, 60, 1);
      dense_rate("frontload dense, headers cached, L2 6 to 60 oldest first", 64);
      if (shuffled) begin
        l2_shuffled(8, 40);
        mixed_rate("frontload mixed on port 1, miss on every request, L2 8 to 40 shuffled", 1, 0, 1, 1, DENSE);
      end
      l2_reads(steady_read_min, steady_read_max, 1);
      sized_rate({"frontload sized, headers cached, ", range, " oldest first"}, 64);

      // Time raw and coded pairs beside a dense port with the first ready read answered first, then switch tiles
      l2_first_ready(13, 52);
      bounded_rate("frontload mixed on port 1 in twos, headers cached, L2 13 to 52 first ready", DENSE, 64, 24, 1);
      l2_first_ready(2, 47);
      mixed_rate("frontload mixed on port 1, headers cached, L2 2 to 47 first ready", 1, 1, 0, 1, DENSE, 1);

      // Pick among the ready reads of different IDs at random, each burst whole
      l2_reads(44, 44, 0);
      u_mem.reorder = 1;
      bounded_rate("frontload mixed on port 0 in twos, headers cached, L2 44 ready IDs at random", DENSE, 64, -1, 0);
      l2_reads(6, 40, 1);
      switch_rate("frontload switch, headers cached, L2 6 to 40 oldest first", 64);
    end
    l2_reads(steady_read_min, steady_read_max, 0);
  endtask

  // Time header misses at the run's own latency. The 10 to 16 run answers
  // in order and the others oldest ready first, so both orders that the
  // plan allows are timed.
  task automatic frontload_misses();
    string range;
    range = $sformatf("L2 %0d to %0d", steady_read_min, steady_read_max);
    if (steady_read_max <= 16) begin
      l2_reads(steady_read_min, steady_read_max, 0);
      miss_rate({"frontload three misses in four, ", range, " in order"}, 96, 1);

      // Sweep fixed latencies with raw and coded sub-blocks on one port and every header cached
      /* verilator unroll_disable */
      for (int latency = 8; latency <= 40; latency += 8)
        for (int port = 0; port < 2; port++) begin
          l2_reads(latency, latency, 1);
          mixed_rate($sformatf("frontload mixed on port %0d, headers cached, L2 %0d oldest first", port, latency), port, 1, 0);
        end

      // Answer every ID in order at 32 and 40 cycles. A lane that the L2 serves
      // ahead of the other must not hold the R channel until the other runs dry.
      /* verilator unroll_disable */
      for (int latency = 32; latency <= 40; latency += 8)
        for (int port = 0; port < 2; port++) begin
          l2_reads(latency, latency, 0);
          mixed_rate($sformatf("frontload mixed on port %0d, headers cached, L2 %0d in order", port, latency), port, 1, 0, 1,
                     DENSE, 1);
        end
    end else if (steady_read_min >= 54) begin
      l2_reads(steady_read_min, steady_read_max, 1);
      miss_rate({"frontload three misses in four, ", range, " oldest first"}, 96, 1);
      l2_reads(60, 60, 1);
      miss_rate("frontload three misses in four, L2 60 oldest first", 96, 1);

      // Repeat with raw and coded sub-blocks on one port and one miss in four
      /* verilator unroll_disable */
      for (int port = 0; port < 2; port++) begin
        l2_reads(steady_read_min, steady_read_max, 1);
        mixed_rate({$sformatf("frontload mixed on port %0d, one miss in four, ", port), range, " oldest first"}, port, 0, 0);
        l2_reads(60, 60, 1);
        mixed_rate($sformatf("frontload mixed on port %0d, one miss in four, L2 60 oldest first", port), port, 0, 0);
        mixed_rate($sformatf("frontload mixed on port %0d, headers cached, L2 60 oldest first", port), port, 1, 0);
      end
    end else begin
      l2_reads(steady_read_min, steady_read_max, 1);
      miss_rate({"frontload three misses in four, ", range, " oldest first"}, 96, 1);

      // Sweep fixed latencies with every request a miss
      /* verilator unroll_disable */
      for (int latency = 8; latency <= 40; latency += 8) begin
        l2_reads(latency, latency, 1);
        miss_rate($sformatf("frontload miss on every request, L2 %0d oldest first", latency), 32, 0);
      end

      // Repeat the sweep with raw sub-blocks on one port, swapping ports each step.
      // A raw body enters its lane more slowly, and fills on the R channel wait behind it.
      /* verilator unroll_disable */
      for (int latency = 8; latency <= 40; latency += 8) begin
        l2_reads(latency, latency, 1);
        miss_rate($sformatf("frontload miss on every request, raw on port %0d, L2 %0d oldest first", (latency / 8) % 2, latency),
                  32, 0, (latency / 8) % 2);
      end

      // Sweep again with raw and coded sub-blocks on one port
      /* verilator unroll_disable */
      for (int latency = 8; latency <= 40; latency += 8)
        for (int port = 0; port < 2; port++) begin
          l2_reads(latency, latency, 1);
          mixed_rate($sformatf("frontload mixed on port %0d, miss on every request, L2 %0d oldest first", port, latency), port, 0, 1);
        end
    end
    u_mem.oldest_first = 0;
  endtask

  // Time random decode traffic within the L2's stated range: dense tiles
  // on both ports, or one port alternating runs of raw and coded
  // sub-blocks with every header cached, one miss in four or a miss on
  // every request, in order, oldest ready first or with reordered IDs
  task automatic test_sweep();
    int kind;
    int low;
    int high;
    int order;
    int port;
    int run;
    int phases;
    string traffic;
    string what;
    string miss_names [3] = '{"headers cached", "one miss in four", "miss on every request"};
    string order_names [3] = '{"in order", "oldest first", "shuffled"};

    bring_up(BODY_B, HDR_B);
    l2_steady();
    if (!$value$plusargs("phases=%d", phases))
      phases = 4;
    /* verilator unroll_disable */
    for (int i = 0; i < phases; i++) begin
      kind = between(0, 3);
      high = (kind == 3) ? between(6, 40) : between(6, 60);
      low = (between(0, 1) == 1) ? high : between(6, high);
      order = between(0, 2);
      port = between(0, 1);
      run = between(1, 3);
      l2_reads(low, high, order == 1);
      if (order == 2) begin
        u_mem.reorder = 1;
        u_mem.interleave = between(0, 1);
      end
      traffic = "dense";
      if (kind != 0)
        traffic = $sformatf("mixed on port %0d in runs of %0d, %s", port, run, miss_names[kind - 1]);
      what = $sformatf("sweep %0d: %s, L2 %0d to %0d, %s", i, traffic, low, high,
                       (order == 2 && !u_mem.interleave) ? "reordered" : order_names[order]);
      if (kind == 0)
        dense_rate(what, 64);
      else
        mixed_rate(what, port, kind == 1, kind == 3, run, DENSE);
    end
  endtask

  // Header writes that meet fills, and invalidation
  task automatic test_race();
    int tile;
    int prior;
    int count;

    bring_up(BODY_A, HDR_A);
    preload_set(DECODE);
    l2_random(90, 60);

    // A header write and its B overtake a pending fill, on each lane
    /* verilator unroll_disable */
    for (int port = 0; port < 2; port++) begin
      tile = 1004 + port;
      u_mem.hold_r[2] = 1;
      tile_stable[tile] = 0;
      prior = fills_of(tile);
      request(port, tile, 0);
      wait_fills(tile, prior + 1, 3000, "race");
      count = u_mem.hdr_b_done(hdr_word(tile));
      encode(tile, case_of(MIXED, 2 + port));
      /* verilator unroll_disable */
      for (int i = 0; u_mem.hdr_b_done(hdr_word(tile)) == count; i++) begin
        if (i == 5000) begin
          fail("race: no header write for the rewritten tile");
          break;
        end
        @(posedge clk);
      end
      u_mem.hold_r[2] = 0;
      wait_tex_idle(5000, "race");
      wait_encode_idle(5000, "race");
      prior = fills_of(tile);
      request(port, tile, 1);
      wait_tex_idle(5000, "race");
      if (fills_of(tile) == prior)
        fail($sformatf("race: rewritten tile hit in the cache after its overtaken fill on lane %0d", port));
      /* verilator unroll_disable */
      for (int s = 0; s < 4; s++) begin
        request(0, tile, s);
        request(1, tile, 3 - s);
      end
      wait_tex_idle(5000, "race");
    end
    $display("race: header write over a pending fill done at cycle %0d", cycle);

    // A miss waits for the header write in flight
    tile = 1006;
    u_mem.hold_b[1] = 1;
    count = u_mem.hdr_aw_count.exists(hdr_word(tile)) ? u_mem.hdr_aw_count[hdr_word(tile)] : 0;
    encode(tile, case_of(MIXED, 4));
    /* verilator unroll_disable */
    for (int i = 0; !(u_mem.hdr_aw_count.exists(hdr_word(tile)) && u_mem.hdr_aw_count[hdr_word(tile)] > count); i++) begin
      if (i == 5000) begin
        fail("race: no header write for the rewritten tile");
        break;
      end
      @(posedge clk);
    end
    prior = fills_of(tile);
    request(1, tile, 0);
    /* verilator unroll_disable */
    for (int i = 0; i < 400; i++) begin
      @(posedge clk);
      if (fills_of(tile) != prior) begin
        fail("race: header fill issued while the header write is unanswered");
        break;
      end
    end
    u_mem.hold_b[1] = 0;
    wait_tex_idle(5000, "race");
    wait_encode_idle(5000, "race");
    if (fills_of(tile) != prior + 1)
      fail($sformatf("race: %0d fills after the header write, expected 1", fills_of(tile) - prior));
    request(0, tile, 1);
    request(1, tile, 2);
    wait_tex_idle(5000, "race");
    if (fills_of(tile) != prior + 1)
      fail("race: header filled after its write did not stay cached");
    $display("race: miss behind a header write done at cycle %0d", cycle);

    // Both lanes miss on one entry
    tile = 1007;
    request(0, tile, 1);
    request(1, tile, 2);
    wait_tex_idle(5000, "race");

    // Another slice rewrites a cached tile; only CMD.INVALIDATE makes it visible
    tile = 1010;
    request(0, tile, 0);
    wait_tex_idle(5000, "race");
    prior = fills_of(tile);
    overwrite(tile, case_of(WORKLOAD, 5));
    request(0, tile, 1);
    wait_tex_idle(5000, "race");
    if (fills_of(tile) != prior)
      fail("race: cached header lost without an invalidate");
    command(32'h1);
    expect_status(INVALIDATE_BUSY, INVALIDATE_BUSY, "race invalidate");
    wait_status(INVALIDATE_BUSY, 0, 3000, "race invalidate");
    tile_stable[tile] = 1;
    /* verilator unroll_disable */
    for (int s = 0; s < 4; s++)
      request(1, tile, s);
    wait_tex_idle(5000, "race");
    if (fills_of(tile) == prior)
      fail("race: tile hit in the cache after CMD.INVALIDATE");
    $display("race: invalidate after a rewrite done at cycle %0d", cycle);

    // A fill pending at CMD.INVALIDATE is not installed
    tile = 1012;
    u_mem.hold_r[2] = 1;
    tile_stable[tile] = 0;
    prior = fills_of(tile);
    request(0, tile, 0);
    wait_fills(tile, prior + 1, 3000, "race");
    overwrite(tile, case_of(WORKLOAD, 6));
    command(32'h1);
    wait_clk(700);
    u_mem.hold_r[2] = 0;
    wait_status(INVALIDATE_BUSY, 0, 3000, "race invalidate");
    wait_tex_idle(5000, "race");
    tile_stable[tile] = 1;
    prior = fills_of(tile);
    request(0, tile, 1);
    request(1, tile, 2);
    wait_tex_idle(5000, "race");
    if (fills_of(tile) == prior)
      fail("race: fill pending at CMD.INVALIDATE was installed");

    // Lookups wait while the tags are cleared
    command(32'h1);
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++)
      request(i % 2, 1000 + i, i % 4);
    wait_status(INVALIDATE_BUSY, 0, 3000, "race invalidate");
    wait_tex_idle(5000, "race");

    // ENC_BUSY read as 0 after a tile's last beat makes its new pixels visible at once. The tile start steps
    // by 2 ns over a round of the status crossing, because a stale STATUS shows only in a narrow window.
    /* verilator unroll_disable */
    for (int i = 0; i < 32; i++) begin
      int k;
      tile = 1008 + i % 16;
      k = i < 16 ? case_of(MIXED, i) : case_of(WORKLOAD, i);
      request(0, tile, 0);
      wait_tex_idle(5000, "race");
      count = u_mem.hdr_b_done(hdr_word(tile));
      prior = u_pix.started;
      wait_ns(i * 2.0);
      encode(tile, k);
      /* verilator unroll_disable */
      for (int j = 0; u_pix.started == prior || u_pix.in_tile(); j++) begin
        if (j == 5000) begin
          fail("race: rewritten tile not taken");
          break;
        end
        @(posedge clk);
      end
      wait_status(ENC_BUSY, 0, 5000, "race busy");
      if (u_mem.hdr_b_done(hdr_word(tile)) == count)
        fail($sformatf("race: STATUS.ENC_BUSY read 0 after the last beat of tile %0d but before its header's B response", tile));
      tile_case[tile] = k;
      tile_stable[tile] = 1;
      /* verilator unroll_disable */
      for (int s = 0; s < 4; s++)
        request(s % 2, tile, s);
      wait_tex_idle(5000, "race");
      wait_encode_idle(5000, "race");
    end
    $display("race: ENC_BUSY after a rewrite done at cycle %0d", cycle);
    expect_status(ERRORS | ENC_BUSY | INVALIDATE_BUSY, 0, "race end");
  endtask

  // Power-down in a tile, abandon, and rst_n while off
  task automatic test_power();
    int started;
    int done;

    bring_up(BODY_A, HDR_A);
    preload_set(DECODE);
    l2_steady();
    streaming = 1;
    fork
      stream(0, 0, 0, 1);
      stream(1, 50, 0, 5);
    join_none

    // Power-down requested inside a tile
    started = u_pix.started;
    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++)
      encode(int'(vec_tile[case_of(WORKLOAD, i)]), case_of(WORKLOAD, i));
    wait_pix_beat(started + 2, 20, 5000, "power");
    u_mem.b_lat_min = 200;
    u_mem.b_lat_max = 260;
    power_down(20000);
    if (u_pix.started != started + 2)
      fail($sformatf("power: %0d tiles started before the power-down, expected 2", u_pix.started - started));
    $display("power: off at cycle %0d", cycle);
    l2_steady();
    wait_ns(200);
    expect_status(ENC_ON | ENC_BUSY, 0, "power off");
    done = u_tex0.completed + u_tex1.completed;
    wait_clk(1500);
    if (u_tex0.completed + u_tex1.completed < done + 20)
      fail("power: decoding stalled while the encoder is off");
    power_up();
    $display("power: on at cycle %0d after %0d cycles", cycle, last_power_up);
    wait_ns(200);
    expect_status(ENC_ON, ENC_ON, "power on");
    wait_encode_idle(10000, "power");

    // Power-down abandoned prior pwr_ack rises
    started = u_pix.started;
    /* verilator unroll_disable */
    for (int i = 4; i < 7; i++)
      encode(int'(vec_tile[case_of(WORKLOAD, i)]), case_of(WORKLOAD, i));
    wait_pix_beat(started + 1, 10, 5000, "power abandon");
    u_mem.hold_b = 4'b0011;
    drive_pwr_req(1);
    wait_clk(400);
    if (pwr_ack !== 1'b0)
      fail("power: pwr_ack rose with writes unanswered");
    if (u_pix.started != started + 1)
      fail("power: a tile started after the power-down request");
    drive_pwr_req(0);
    wait_clk(20);
    u_mem.hold_b = 4'b0000;
    wait_encode_idle(10000, "power abandon");
    if (u_pix.started != started + 3)
      fail("power: encoding did not resume after the abandoned power-down");
    $display("power: abandoned power-down done at cycle %0d", cycle);

    // Power-down requested just before the last beat of a small tile
    started = u_pix.started;
    done = headers_checked;
    encode(2100, case_of(WORKLOAD, 22));
    wait_pix_beat(started + 1, 56, 5000, "power tile end");
    power_down(20000);
    if (headers_checked != done + 1)
      fail("power: domain clamped before the last tile's header was written");
    power_up();
    $display("power: power-down at a tile end done at cycle %0d", cycle);

    // rst_n while the encoder is off keeps it off
    power_down(20000);
    hold_rst(64);
    encode(int'(vec_tile[case_of(WORKLOAD, 7)]), case_of(WORKLOAD, 7));
    started = u_pix.started;
    wait_clk(800);
    if (pwr_ack !== 1'b1 || u_pix.started != started)
      fail("power: encoder left the off state after rst_n with pwr_req high");
    expect_status(ENC_ON | ERRORS, 0, "power reset while off");
    power_up();
    wait_encode_idle(10000, "power after reset");
    streaming = 0;
    wait_tex_idle(20000, "power");
    expect_status(ERRORS | ENC_BUSY | ENC_ON, ENC_ON, "power end");
  endtask

  // Random traffic on every port for a while
  task automatic traffic(input int cycles);
    int set;
    streaming = 1;
    fork
      stream(0, between(0, 95), 0, 5);
      stream(1, between(0, 95), 0, 7);
    join_none
    /* verilator unroll_disable */
    for (int i = 0; i < 3; i++) begin
      set = between(0, 1) == 0 ? WORKLOAD : MIXED;
      encode(between(2000, 2999), case_of(set, between(0, set_count[set] - 1)));
    end
    wait_clk(cycles);
    streaming = 0;
  endtask

  string reset_names [3] = '{"rst_n", "presetn", "both"};

  // Pulse the chosen resets at their minimum lengths, a few ns apart
  task automatic reset_pulse(input bit clk_reset, input bit apb_reset);
    real offset;
    offset = (random() % 5000) / 1000.0;
    fork
      if (clk_reset) begin
        #(offset);
        hold_rst(64);
      end
      if (apb_reset) begin
        #((random() % 5000) / 1000.0);
        hold_presetn(4);
      end
    join
  endtask

  // Check AXI4 valids in reset
  int valid_resets = 0;
  bit valid_reset_seen = 0;
  realtime rst_fall = 0;

  always @(negedge rst_n)
    rst_fall = $realtime;

  always @(posedge rst_n)
    rst_fall = 1.0e18;

  // Skip an edge in the same step as the fall, since the bench may lower
  // rst_n at a clk edge, before or after this block runs
  always @(posedge clk) begin
    if (!rst_n && rst_fall < $realtime) begin
      if (!valid_reset_seen && (axi_arvalid !== 1'b0 || axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0)) begin
        valid_reset_seen = 1;
        valid_resets++;
        // Report three resets at most, so that later checks of the run still print
        if (valid_resets <= 3)
          fail($sformatf("axi: ARVALID %b AWVALID %b WVALID %b at a rising edge with ARESETn low",
                         axi_arvalid, axi_awvalid, axi_wvalid));
      end
    end else
      valid_reset_seen = 0;
  end

  // Record the last body write address
  logic [35:0] last_body_word = '0;

  always @(posedge clk)
    if (axi_awvalid && axi_awready && axi_awid == 4'd0)
      last_body_word = axi_awaddr[39:4];

  function automatic logic [39:0] other_body();
    return body_base() == BODY_A ? BODY_B : BODY_A;
  endfunction

  function automatic logic [39:0] other_hdr();
    return body_base() == BODY_A ? HDR_B : HDR_A;
  endfunction

  // Wait until started tiles and taken requests are done, leaving waiting ones
  task automatic wait_taken_work(input int timeout, input string what);
    longint unsigned limit;
    limit = cycle + longint'(timeout);
    while (u_pix.in_tile() || prog_order.size() > 0 || !u_mem.write_idle() || u_tex0.in_flight() > 0 || u_tex1.in_flight() > 0) begin
      if (cycle > limit) begin
        fail($sformatf("%s: taken work not done after %0d cycles", what, timeout));
        return;
      end
      @(posedge clk);
    end
  endtask

  // Clear CTRL.ENABLE and write new bases back to back while tiles come at
  // full rate and requests are offered on both ports. Only the old set had
  // ENABLE 1 in this window, so the scoreboard keeps it until ENABLE is set
  // again, and a tile or request that took part of the new set writes or
  // reads outside every tile and request in progress.
  task automatic switch_bases(input int rounds);
    logic [11:0] addr [5] = '{CTRL, BODY_BASE_LO, BODY_BASE_HI, HDR_BASE_LO, HDR_BASE_HI};
    logic [31:0] data [5];
    logic [39:0] body;
    logic [39:0] hdr;
    int first;
    int tile;
    longint unsigned limit;

    l2_steady();
    set_enable(0);
    wait_ns(300);
    tile = 5000;
    /* verilator unroll_disable */
    for (int i = 0; i < rounds; i++) begin
      body = other_body();
      hdr = other_hdr();
      data = '{32'd0, {body[31:10], 10'd0}, {24'd0, body[39:32]}, {hdr[31:4], 4'd0}, {24'd0, hdr[39:32]}};
      command(32'h1);
      wait_status(INVALIDATE_BUSY, 0, 3000, "apb base switch");

      // Open the ports
      void'(u_apb.submit(1'b1, CTRL, 32'd1));
      limit = cycle + 2000;
      while (tex0_req_ready !== 1'b1 && cycle < limit)
        @(negedge clk);
      if (tex0_req_ready !== 1'b1)
        fail("apb base switch: ports not open after CTRL.ENABLE = 1");

      fork
        begin
          // Start the tiles 62 to 64 cycles after the opening. A crossing
          // round takes about 64 cycles and full-rate tiles keep that pace,
          // so a first beat then meets the copy that clears ENABLE.
          wait_clk(62 + (i / 7) % 3);
          /* verilator unroll_disable */
          for (int j = 0; j < 4; j++) begin
            encode(tile, case_of(WORKLOAD, tile % set_count[WORKLOAD]));
            tile++;
          end
        end
        begin
          // Write the registers back to back, one pclk cycle later each round
          repeat (2 + i % 7)
            @(posedge pclk);
          u_apb.hold_bases = 1;
          first = u_apb.submit(1'b1, addr[0], data[0]);
          /* verilator unroll_disable */
          for (int w = 1; w < 5; w++)
            void'(u_apb.submit(1'b1, addr[w], data[w]));

          // Offer requests every other cycle over the copies that can still carry ENABLE
          while (u_apb.finished <= first)
            @(posedge clk);
          wait_ns(40.0);
          /* verilator unroll_disable */
          for (int r = 0; r < 16; r++) begin
            request(r % 2, 1000 + (5 * i + r) % 24, (i + r) % 4);
            wait_clk(2);
          end
        end
      join
      while (u_apb.finished < first + 5)
        @(posedge clk);

      // Finish the old set's work, then take the new set
      wait_ns(400);
      u_tex0.flush();
      u_tex1.flush();
      wait_taken_work(20000, "apb base switch");
      u_apb.release_bases();
      check_registers();
      set_enable(1);
      wait_encode_idle(20000, "apb base switch");
      wait_tex_idle(20000, "apb base switch");
      set_enable(0);
      wait_ns(300);
    end
    set_enable(1);
    $display("apb: %0d base switches behind CTRL.ENABLE = 0 done at cycle %0d", rounds, cycle);
  endtask

  // Write the registers while rst_n holds the clk side, with a tile and
  // requests offered from the release on. The ports stay not ready until a
  // copy made after the reset has crossed, and then follow it: closed after
  // CTRL.ENABLE = 0, or open at the new bases.
  task automatic configure_in_reset(input bit enable);
    logic [39:0] body;
    logic [39:0] hdr;
    logic [29:0] old_slot;
    logic [29:0] new_slot;
    int tile;
    bit seen;
    port_mark_t mark;
    string what;

    what = enable ? "resets new bases during rst_n" : "resets ENABLE cleared during rst_n";
    body = enable ? other_body() : body_base();
    hdr = enable ? other_hdr() : hdr_base();
    tile = 3200 + int'(enable);
    old_slot = body_base()[39:10] + 30'(tile);
    new_slot = body[39:10] + 30'(tile);
    l2_steady();

    rst_n = 0;
    wait_clk(64);
    set_enable(0);
    if (enable) begin
      program_bases(body, hdr);
      set_enable(1);
    end
    encode(tile, case_of(WORKLOAD, 30 + int'(enable)));
    request(0, 1000 + 2 * int'(enable), 0);
    request(1, 1001 + 2 * int'(enable), 3);
    wait_clk(8);
    rst_n = 1;
    mark = mark_ports();

    // Check that the ports stay closed
    if (!enable) begin
      seen = 0;
      /* verilator unroll_disable */
      for (int i = 0; i < 1000 && !seen; i++) begin
        @(negedge clk);
        if (pix_ready || tex0_req_ready || tex1_req_ready) begin
          fail($sformatf("%s: pix_ready %b tex0_req_ready %b tex1_req_ready %b %0d cycles after rst_n",
                         what, pix_ready, tex0_req_ready, tex1_req_ready, i));
          seen = 1;
        end
      end
      mark = mark_ports();
      set_enable(1);
      expect_open(mark, 1, 1, 1, 300.0, what);
    end else begin
      fork
        expect_open(mark, 1, 1, 1, 300.0, what);
        begin
          // Check the first body write's slot
          @(negedge clk);
          /* verilator unroll_disable */
          for (int i = 0; i < 3000 && !(axi_awvalid && axi_awid == 4'd0); i++)
            @(negedge clk);
          if (axi_awvalid && axi_awid == 4'd0 && axi_awaddr[39:10] != new_slot)
            fail($sformatf("%s: first tile writes %h, in the slot at the %s base", what, axi_awaddr,
                           axi_awaddr[39:10] == old_slot ? "old" : "no"));
        end
      join
    end
    wait_encode_idle(20000, what);
    wait_tex_idle(20000, what);
    check_registers();
    $display("%s done at cycle %0d", what, cycle);
  endtask

  // Assert rst_n while a body write, its data and a read wait for their ready
  task automatic reset_with_valids();
    longint unsigned limit;
    int prior;

    prior = valid_resets;
    u_mem.aw_ready_pct = 0;
    u_mem.w_ready_pct = 0;
    u_mem.ar_ready_pct = 0;
    encode(3100, case_of(WORKLOAD, 40));
    request(0, 1005, 1);
    request(1, 1006, 2);
    limit = cycle + 3000;
    while (!(axi_awvalid && axi_wvalid && axi_arvalid) && cycle < limit)
      @(negedge clk);
    if (!(axi_awvalid && axi_wvalid && axi_arvalid))
      fail("crossing: AWVALID, WVALID and ARVALID never high together");
    hold_rst(64);
    $display("crossing: rst_n with AWVALID, WVALID and ARVALID waiting, %0d resets with a valid high", valid_resets - prior);
    l2_steady();
    requeue_lost();
    wait_ack(1'b0, 2000, "crossing");
    wait_encode_idle(20000, "crossing");
    wait_tex_idle(20000, "crossing");
  endtask

  // Read STATUS back to back across a tile's failing B response. Once a read
  // has shown the tile busy, a read that shows ENC_BUSY 0 must show the error.
  task automatic status_with_error(input bit header, input logic [1:0] resp, input int trial);
    logic [35:0] word;
    logic [31:0] flag;
    logic [31:0] status;
    int tile;
    int k;
    int started;
    int ticket;
    int reads;
    int idle_reads;
    bit busy_seen;
    bit reported;
    longint unsigned limit;
    string what;

    what = header ? "errors header B" : "errors last body B";
    what = {what, resp == 2'b10 ? " SLVERR" : " DECERR"};
    tile = 6000 + trial;
    k = case_of(WORKLOAD, 20 + trial);
    flag = header ? HDR_WRITE_ERR : BODY_WRITE_ERR;
    command(32'h2);
    wait_status(CLEAR_BUSY, 0, 3000, what);
    wait_ns(200);
    expect_status(ERRORS, 0, what);

    // Find the tile's last body write in a pass without errors
    if (header)
      word = hdr_word(tile);
    else begin
      encode(tile, k);
      wait_encode_idle(10000, what);
      word = last_body_word;
    end
    u_mem.write_error[word] = resp;

    started = u_pix.started;
    encode(tile, k);
    limit = cycle + 5000;
    while (u_pix.started == started && cycle < limit)
      @(posedge clk);
    wait_ns(real'((9 * trial) % 40));

    // Keep a read queued behind the one in progress
    ticket = u_apb.submit(1'b0, STATUS, 32'd0);
    void'(u_apb.submit(1'b0, STATUS, 32'd0));
    busy_seen = 0;
    reported = 0;
    idle_reads = 0;
    reads = 0;
    while (idle_reads < 2 && reads < 200) begin
      while (u_apb.finished <= ticket)
        @(posedge pclk);
      void'(u_apb.submit(1'b0, STATUS, 32'd0));
      status = u_apb.result(ticket);
      ticket++;
      reads++;
      if ((status & ENC_BUSY) != 0)
        busy_seen = 1;
      else if (busy_seen) begin
        idle_reads++;
        if ((status & flag) == 0 && !reported) begin
          fail($sformatf("%s: STATUS %h shows the tile done without its error, read %0d", what, status, reads));
          reported = 1;
        end
      end
    end
    while (u_apb.finished < u_apb.submitted)
      @(posedge pclk);
    while (ticket < u_apb.finished)
      void'(u_apb.result(ticket++));
    if (!busy_seen)
      fail($sformatf("%s: STATUS never showed the tile busy in %0d reads", what, reads));
    if (!header && last_body_word != word)
      $display("%s: the failing write was not the tile's last body write", what);

    wait_encode_idle(10000, what);
    u_mem.write_error.delete(word);
    $display("%s: %0d STATUS reads done at cycle %0d", what, reads, cycle);
  endtask

  task automatic status_with_errors();
    u_mem.aw_ready_pct = 100;
    u_mem.w_ready_pct = 100;
    u_mem.b_lat_min = 1;
    u_mem.b_lat_max = 2;
    u_mem.reorder = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < 12; i++)
      status_with_error(i % 2 == 0, i % 4 < 2 ? 2'b10 : 2'b11, i);
  endtask

  // Each reset alone in mid-traffic, with an access in the first cycle after it
  task automatic test_resets();
    int prior;
    int started;
    int accepted;
    port_mark_t mark;
    logic [31:0] data;
    logic [39:0] body;
    logic [39:0] hdr;

    bring_up(BODY_A, HDR_A);
    preload_set(DECODE);
    preload_set_at(DECODE, BODY_B, HDR_B);
    l2_random(80, 80);
    request(0, 1000, 0);
    wait_tex_idle(5000, "resets");
    if (fills_of(1000) != 1)
      fail("resets: first request after power-on did not miss in the cache");

    // rst_n alone inside a tile and with sub-blocks in flight
    started = u_pix.started;
    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++)
      encode(int'(vec_tile[case_of(WORKLOAD, i)]), case_of(WORKLOAD, i));
    streaming = 1;
    fork
      stream(0, 4, 0, 1);
      stream(1, 40, 0, 3);
    join_none
    wait_pix_beat(started + 2, 30, 5000, "resets");
    /* verilator unroll_disable */
    for (int i = 0; u_tex0.received == 0 || u_tex1.received == 0; i++) begin
      if (i == 5000) begin
        fail("resets: no pixels on the texture ports");
        break;
      end
      @(posedge clk);
    end
    streaming = 0;
    prior = fills_of(1000);
    fork
      hold_rst(64);
      begin
        wait_clk(10);
        u_tex0.flush();
        u_tex1.flush();
        request(0, 1000, 1);
        request(1, 1001, 2);
      end
    join
    expect_open(mark_ports(), 1, 1, 1, 300.0, "resets after rst_n");
    wait_tex_idle(5000, "resets");
    if (fills_of(1000) != prior + 1)
      fail("resets: first request after rst_n hit in the cache");
    requeue_lost();
    wait_encode_idle(20000, "resets");
    $display("resets: rst_n alone done at cycle %0d", cycle);

    // presetn alone inside a tile
    started = u_pix.started;
    encode(int'(vec_tile[case_of(WORKLOAD, 4)]), case_of(WORKLOAD, 4));
    wait_pix_beat(started + 1, 20, 5000, "resets");
    u_pix.pause = 1;
    hold_presetn(4);
    apb_read(CTRL, data);
    check_registers();
    u_pix.pause = 0;
    encode(int'(vec_tile[case_of(WORKLOAD, 5)]), case_of(WORKLOAD, 5));
    accepted = u_tex0.accepted;
    request_free(0, 1002, 0);
    wait_ns(2000);
    if (u_pix.started != started + 1 || u_tex0.accepted != accepted)
      fail("resets: new work taken after presetn before CTRL.ENABLE was set");
    if (prog_order.size() != 0)
      fail("resets: tile in progress at presetn did not finish");
    program_bases(BODY_B, HDR_B);
    mark = mark_ports();
    set_enable(1);
    expect_open(mark, 1, 1, 0, 300.0, "resets after presetn");
    wait_encode_idle(20000, "resets");
    wait_tex_idle(5000, "resets");
    request(1, 1003, 3);
    wait_tex_idle(5000, "resets");
    $display("resets: presetn alone done at cycle %0d", cycle);

    // Minimum-length resets from random states, alone and together
    /* verilator unroll_disable */
    for (int i = 0; i < 6; i++) begin
      traffic(between(200, 1500));
      if (i % 3 != 0) begin
        u_tex0.flush();
        u_tex1.flush();
      end
      reset_pulse(i % 3 != 1, i % 3 != 0);
      if (i % 3 != 0) begin
        apb_read(CTRL, data);
        body = between(0, 1) ? BODY_A : BODY_B;
        hdr = body == BODY_A ? HDR_A : HDR_B;
        program_bases(body, hdr);
        set_enable(1);
      end
      check_registers();
      requeue_lost();
      wait_encode_idle(30000, "resets random");
      wait_tex_idle(30000, "resets random");
      encode(between(2000, 2999), case_of(WORKLOAD, between(0, set_count[WORKLOAD] - 1)));
      request(i % 2, 1000 + between(0, 23), between(0, 3));
      wait_encode_idle(30000, "resets random");
      wait_tex_idle(30000, "resets random");
      $display("resets: random state %0d (%s) done at cycle %0d", i, reset_names[i % 3], cycle);
    end
    expect_status(ERRORS | ENC_BUSY, 0, "resets end");
    configure_in_reset(1'b0);
    configure_in_reset(1'b1);
  endtask

  // Resets that start in each part of a configuration transfer. presetn steps by about one pclk cycle
  // over a whole transfer, rst_n by about three clk cycles over one round of the handshake.
  task automatic test_crossing();
    int kind;
    real offset;
    logic [31:0] data;
    logic [39:0] body;
    logic [39:0] hdr;

    bring_up(BODY_A, HDR_A);
    preload_set(DECODE);
    preload_set_at(DECODE, BODY_B, HDR_B);
    l2_steady();
    /* verilator unroll_disable */
    for (int i = 0; i < 40; i++) begin
      if (i < 12) begin
        kind = 1;
        offset = i * 10.3;
      end else if (i < 36) begin
        kind = 0;
        offset = (i - 12) * 2.9;
      end else begin
        kind = 2;
        offset = (i - 36) * 31.0;
      end
      offset += (random() % 1000) / 1000.0;
      body = i % 2 ? BODY_A : BODY_B;
      hdr = i % 2 ? HDR_A : HDR_B;
      set_enable(0);
      program_bases(body, hdr);
      set_enable(1);
      wait_ns(offset);
      if (kind == 0)
        hold_rst(64);
      else if (kind == 1)
        hold_presetn(4);
      else
        reset_pulse(1, 1);
      if (kind != 0) begin
        apb_read(CTRL, data);
        program_bases(body, hdr);
        set_enable(1);
      end
      check_registers();
      wait_ack(1'b0, 2000, "crossing");
      encode(3000 + i, case_of(WORKLOAD, i));
      request(i % 2, 1000 + i % 24, i % 4);
      wait_encode_idle(20000, "crossing");
      wait_tex_idle(20000, "crossing");
      $display("crossing: %s at %0.1f ns after the configuration write done at cycle %0d", reset_names[kind], offset, cycle);
    end
    expect_status(ERRORS | ENC_BUSY, 0, "crossing end");
    reset_with_valids();
  endtask

  // AXI4 error responses and the sticky bits
  task automatic test_errors();
    int tile;
    int prior;

    bring_up(BODY_A, HDR_A);
    preload_set(DECODE);
    l2_random(90, 40);

    // Body write answered SLVERR
    tile = 5;
    u_mem.write_error[slot_word(tile)] = 2'b10;
    encode(tile, case_of(WORKLOAD, 5));
    wait_encode_idle(10000, "errors");
    wait_ns(200);
    expect_status(ERRORS, BODY_WRITE_ERR, "errors body write");

    // Header write answered DECERR invalidates the cached entry
    tile = 1003;
    request(0, tile, 0);
    wait_tex_idle(5000, "errors");
    u_mem.write_error[hdr_word(tile)] = 2'b11;
    encode(tile, case_of(WORKLOAD, 7));
    wait_encode_idle(10000, "errors");
    u_mem.write_error.delete(hdr_word(tile));
    prior = fills_of(tile);
    /* verilator unroll_disable */
    for (int s = 0; s < 4; s++)
      request(0, tile, s);
    wait_tex_idle(5000, "errors");
    if (fills_of(tile) == prior)
      fail("errors: entry stayed cached after a header write error");
    wait_ns(200);
    expect_status(ERRORS, BODY_WRITE_ERR | HDR_WRITE_ERR, "errors header write");

    // Header write answered OKAY updates the entry
    encode(tile, case_of(WORKLOAD, 8));
    wait_encode_idle(10000, "errors");
    prior = fills_of(tile);
    /* verilator unroll_disable */
    for (int s = 0; s < 4; s++)
      request(1, tile, s);
    wait_tex_idle(5000, "errors");
    if (fills_of(tile) != prior)
      fail("errors: header write did not update the cached entry");

    // A fill answered SLVERR is used but not cached
    tile = 1015;
    u_mem.read_error[hdr_word(tile)] = 2'b10;
    prior = fills_of(tile);
    request(0, tile, 0);
    wait_tex_idle(5000, "errors");
    request(0, tile, 1);
    wait_tex_idle(5000, "errors");
    if (fills_of(tile) != prior + 2)
      fail($sformatf("errors: %0d fills for two reads after a failed fill, expected 2", fills_of(tile) - prior));
    u_mem.read_error.delete(hdr_word(tile));
    request(0, tile, 2);
    wait_tex_idle(5000, "errors");
    request(0, tile, 3);
    wait_tex_idle(5000, "errors");
    if (fills_of(tile) != prior + 3)
      fail($sformatf("errors: %0d fills, expected 3 after a good fill", fills_of(tile) - prior));
    wait_ns(200);
    expect_status(ERRORS, BODY_WRITE_ERR | HDR_WRITE_ERR | FILL_ERR, "errors fill");

    // Body read answered DECERR
    tile = 1016;
    u_mem.read_error[slot_word(tile)] = 2'b11;
    request(1, tile, 0);
    wait_tex_idle(5000, "errors");
    u_mem.read_error.delete(slot_word(tile));
    wait_ns(200);
    expect_status(ERRORS, ERRORS, "errors body read");

    // presetn keeps the sticky bits, CMD.CLEAR_ERRORS clears them
    hold_presetn(4);
    program_bases(BODY_A, HDR_A);
    set_enable(1);
    wait_ns(200);
    expect_status(ERRORS, ERRORS, "errors after presetn");
    command(32'h2);
    expect_status(CLEAR_BUSY, CLEAR_BUSY, "errors clear");
    wait_status(CLEAR_BUSY, 0, 3000, "errors clear");
    expect_status(ERRORS, 0, "errors cleared");
    $display("errors: first round done at cycle %0d", cycle);

    // The other error codes, then rst_n clears the bits
    u_mem.write_error[slot_word(6) + 4] = 2'b11;
    u_mem.write_error[hdr_word(7)] = 2'b10;
    encode(6, case_of(WORKLOAD, 6));
    encode(7, case_of(WORKLOAD, 9));
    u_mem.read_error[hdr_word(1017)] = 2'b11;
    u_mem.read_error[slot_word(1018) + 16] = 2'b10;
    request(0, 1017, 2);
    request(1, 1018, 1);
    wait_encode_idle(10000, "errors");
    wait_tex_idle(5000, "errors");
    wait_ns(200);
    expect_status(ERRORS, ERRORS, "errors second round");
    u_mem.write_error.delete();
    u_mem.read_error.delete();
    hold_rst(64);
    wait_ack(1'b0, 2000, "errors");
    wait_ns(200);
    expect_status(ERRORS, 0, "errors after rst_n");
    encode(8, case_of(WORKLOAD, 10));
    request(0, 1019, 0);
    wait_encode_idle(10000, "errors");
    wait_tex_idle(5000, "errors");
    expect_status(ERRORS | ENC_BUSY, 0, "errors end");
    status_with_errors();
  endtask

  // Corrupt headers still give 64 pixels a request
  task automatic test_corrupt();
    logic [127:0] header;
    int tile;

    bring_up(BODY_B, HDR_B);
    preload_set(DECODE);
    l2_random(60, 200);
    u_tex0.stall_pct = 20;
    u_tex1.stall_pct = 20;

    // Noise, offsets too small with one empty substream a sub-block, offsets above 16, and garbage modes
    /* verilator unroll_disable */
    for (int i = 0; i < 16; i++) begin
      tile = 1100 + i;
      header = vec_hdr[case_of(DECODE, i)];
      case (i % 4)
        0: header = {random(), random(), random(), random()};
        1: begin
          header[83:80] = 4'd0;
          /* verilator unroll_disable */
          for (int f = 0; f < 16; f++)
            header[5 * f +: 5] = 5'((f + i / 4) % 4);
        end
        2: begin
          /* verilator unroll_disable */
          for (int f = 0; f < 16; f++)
            if (f % 2 == (i / 4) % 2)
              header[5 * f +: 5] = 5'(between(17, 31));
        end
        default: header[127:80] = {random(), 16'(random())};
      endcase
      u_mem.poke(hdr_word(tile), header, 16'hFFFF);
      /* verilator unroll_disable */
      for (int w = 0; w < 64; w++)
        u_mem.poke(slot_word(tile) + 36'(w), {random(), random(), random(), random()}, 16'hFFFF);
      tile_stable[tile] = 0;
    end

    // Every corrupt sub-block on both ports, each followed by a good one, so a wrong pixel count shows
    /* verilator unroll_disable */
    for (int i = 0; i < 64; i++) begin
      /* verilator unroll_disable */
      for (int port = 0; port < 2; port++) begin
        request_reads_only(port, 1100 + i / 4, port == 0 ? i % 4 : 3 - i % 4);
        request(port, 1000 + between(0, 23), between(0, 3));
      end
    end
    wait_tex_idle(200000, "corrupt");
    wait_clk(300);
    expect_status(ERRORS, 0, "corrupt end");
  endtask

  // Register map, reset values and APB answers
  task automatic test_apb();
    logic [11:0] unmapped [10] = '{12'h00C, 12'h024, 12'h028, 12'h030, 12'h040, 12'h100, 12'h200, 12'h400, 12'h800, 12'hFFC};
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0000};
    logic [11:0] registers [5] = '{CTRL, BODY_BASE_LO, BODY_BASE_HI, HDR_BASE_LO, HDR_BASE_HI};
    logic [31:0] data;
    int started;
    int accepted;
    port_mark_t mark;

    // Reset values
    pwr_req = 1;
    fork
      hold_rst(64);
      hold_presetn(4);
    join
    check_registers();
    wait_status(CFG_SYNCED, CFG_SYNCED, 2000, "apb");
    expect_status(32'hFFFF_FFFF, CFG_SYNCED, "apb reset");

    // Unmapped addresses read 0, write nothing and answer PSLVERR
    /* verilator unroll_disable */
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], data);
      apb_write(unmapped[i], random());
    end
    apb_write(STATUS, 32'hFFFF_FFFF);
    apb_write(ID, 32'h0);
    check_registers();

    // Writable bits of every register
    /* verilator unroll_disable */
    foreach (patterns[p]) begin
      /* verilator unroll_disable */
      foreach (registers[r])
        apb_write(registers[r], patterns[p] ^ (32'h1111_1111 * r));
      check_registers();
      apb_write(CTRL, 0);
    end
    apb_write(CMD, 32'hFFFF_FFFC);
    apb_read(CMD, data);

    // Base writes are refused while enabled
    program_bases(BODY_A, HDR_A);
    set_enable(1);
    apb_write(BODY_BASE_LO, 32'h7777_7400);
    apb_write(HDR_BASE_HI, 32'h0000_0033);
    check_registers();

    power_up();
    wait_ns(200);
    expect_status(32'hFFFF_FFFF, ENC_ON | CFG_SYNCED, "apb powered");
    preload_set(DECODE);
    preload_set_at(DECODE, BODY_B, HDR_B);

    // Register traffic while tiles are encoded
    /* verilator unroll_disable */
    for (int i = 0; i < 12; i++)
      encode(int'(vec_tile[case_of(WORKLOAD, i)]), case_of(WORKLOAD, i));
    streaming = 1;
    fork
      stream(0, 0, 0, 1);
      stream(1, 50, 0, 5);
    join_none
    wait_clk(300);
    expect_status(ENC_BUSY | ENC_ON, ENC_BUSY | ENC_ON, "apb encoding");
    /* verilator unroll_disable */
    for (int i = 0; i < 10; i++) begin
      case (i % 5)
        0: set_enable(1);
        1: command(32'h2);
        2: apb_write(BODY_BASE_HI, 32'h0000_0055);
        3: check_registers();
        default: apb_write(unmapped[i], random());
      endcase
    end
    wait_encode_idle(20000, "apb");
    streaming = 0;
    wait_tex_idle(20000, "apb");

    // CTRL.ENABLE cleared inside a tile
    started = u_pix.started;
    encode(int'(vec_tile[case_of(WORKLOAD, 12)]), case_of(WORKLOAD, 12));
    encode(int'(vec_tile[case_of(WORKLOAD, 13)]), case_of(WORKLOAD, 13));
    wait_pix_beat(started + 1, 20, 5000, "apb");
    u_pix.pause = 1;
    set_enable(0);
    accepted = u_tex1.accepted;
    wait_ns(400);
    u_pix.pause = 0;
    request_free(1, 1001, 0);
    wait_ns(1500);
    if (u_pix.started != started + 1 || prog_order.size() != 0)
      fail($sformatf("apb: %0d tiles started and %0d unfinished after CTRL.ENABLE was cleared inside a tile, expected 1 and 0", u_pix.started - started, prog_order.size()));
    if (u_tex1.accepted != accepted)
      fail("apb: texture request taken while CTRL.ENABLE is 0");
    program_bases(BODY_B, HDR_B);

    // Mark the ports before the write, since a crossing round that starts
    // with it can open them before set_enable returns
    mark = mark_ports();
    set_enable(1);
    expect_open(mark, 1, 0, 1, 300.0, "apb after CTRL.ENABLE");
    wait_encode_idle(20000, "apb");
    wait_tex_idle(20000, "apb");

    // Command busy bits
    command(32'h1);
    expect_status(INVALIDATE_BUSY, INVALIDATE_BUSY, "apb invalidate");
    wait_status(INVALIDATE_BUSY, 0, 3000, "apb invalidate");
    command(32'h3);
    expect_status(INVALIDATE_BUSY | CLEAR_BUSY, INVALIDATE_BUSY | CLEAR_BUSY, "apb commands");
    wait_status(INVALIDATE_BUSY | CLEAR_BUSY, 0, 3000, "apb commands");

    // Commands given again while still busy
    command(32'h1);
    command(32'h1);
    command(32'h2);
    command(32'h2);
    expect_status(INVALIDATE_BUSY | CLEAR_BUSY, INVALIDATE_BUSY | CLEAR_BUSY, "apb repeated commands");
    wait_status(INVALIDATE_BUSY | CLEAR_BUSY, 0, 3000, "apb repeated commands");
    request(0, 1000, 0);
    wait_tex_idle(5000, "apb");
    expect_status(32'hFFFF_FFFF, ENC_ON | CFG_SYNCED, "apb end");
    switch_bases(21);
  endtask

  // Clocks, started once the main sequence has read the period and seed
  bit clocks_on = 0;
  real pclk_phase;

  initial begin
    wait (clocks_on);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    wait (clocks_on);
    #(pclk_phase);
    forever #5.0 pclk = ~pclk;
  end

  // Main sequence; pclk starts at a random phase against clk
  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.937;
    // Take the seed from the simulator's own when none is given, so that its seed runs differ
    if (!$value$plusargs("seed=%d", seed))
      seed = int'($urandom_range(1000, 1));
    rng = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    pclk_phase = 0.1 + (random() % 9700) / 1000.0;
    clocks_on = 1;
    u_mem.rng = 32'h1234_5678 ^ (seed * 32'h0101_0101);
    u_pix.rng = 32'h85EB_CA6B ^ (seed * 32'h0303_0303);
    u_tex0.rng = 32'h9E37_79B9 ^ (seed * 32'h0505_0505);
    u_tex1.rng = 32'h7F4A_7C15 ^ (seed * 32'h0909_0909);
    u_apb.rng = 32'hC2B2_AE35 ^ (seed * 32'h1111_1111);
    u_mem.trace = $test$plusargs("trace");
    u_tex0.trace = u_mem.trace;
    u_tex1.trace = u_mem.trace;
    void'($value$plusargs("read_min=%d", steady_read_min));
    void'($value$plusargs("read_max=%d", steady_read_max));
    if (steady_read_max < steady_read_min)
      steady_read_max = steady_read_min;
    $display("bench: test %s seed %0d clk %0.3f ns", test, seed, period_ns);
    $display("bench: steady L2 reads after %0d to %0d cycles", steady_read_min, steady_read_max);
    load_vectors();

    case (test)
      "workload": test_workload();
      "stress": test_stress();
      "frontload": test_frontload();
      "sweep": test_sweep();
      "race": test_race();
      "power": test_power();
      "resets": test_resets();
      "crossing": test_crossing();
      "errors": test_errors();
      "corrupt": test_corrupt();
      "apb": test_apb();
      default: fail($sformatf("bench: unknown test %s", test));
    endcase

    wait_clk(100);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", errors);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    real limit_us;
    if (!$value$plusargs("timeout_us=%f", limit_us))
      limit_us = 250.0;
    #(limit_us * 1000.0);
    fail("bench: watchdog expired");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
