// L2 memory model
`timescale 1ns/1ps

module fbc_tb_axi_mem (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         awvalid,
  output logic         awready,
  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awlock,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,

  input  logic         wvalid,
  output logic         wready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,

  output logic         bvalid,
  input  logic         bready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,

  input  logic         arvalid,
  output logic         arready,
  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arlock,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,

  output logic         rvalid,
  input  logic         rready,
  output logic [3:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  localparam int RESET_GRACE = 5;

  // Settings, written by the test
  int unsigned rng = 32'h1234_5678;
  int aw_ready_pct = 100;
  int w_ready_pct = 100;
  int ar_ready_pct = 100;
  int b_lat_min = 20;
  int b_lat_max = 40;
  int r_lat_min = 30;
  int r_lat_max = 50;
  bit trace = 0;
  bit reorder = 0;
  bit oldest_first = 0;
  bit first_ready = 0;
  bit interleave = 0;
  logic [3:0] hold_b = '0;
  logic [3:0] hold_r = '0;
  logic [1:0] write_error [logic [35:0]];
  logic [1:0] read_error [logic [35:0]];

  // Memory contents and the bytes that the block wrote
  logic [127:0] mem [logic [35:0]];
  logic [15:0] written [logic [35:0]];

  // Records read by the bench
  longint unsigned cycle;
  int fill_count [logic [35:0]];
  int hdr_b_count [logic [35:0]];
  int hdr_aw_count [logic [35:0]];
  int body_outstanding [logic [29:0]];
  int hdr_outstanding [logic [35:0]];
  logic [29:0] slot_of_hdr [logic [35:0]];
  int r_wait_max = 0;

  logic [35:0] log_addr [$];
  logic [127:0] log_data [$];
  logic [15:0] log_strb [$];
  logic [3:0] log_id [$];

  // Write and read transactions in flight
  typedef struct {
    logic [3:0] id;
    logic [35:0] addr;
    logic [1:0] resp;
    longint unsigned due;
  } bresp_t;

  typedef struct {
    logic [3:0] id;
    logic [35:0] addr;
    int len;
    int beat;
    longint unsigned due;
    logic [511:0] data;
    logic [7:0] resp;
    longint unsigned taken;
    longint unsigned held_then;
    bit offered;
  } rburst_t;

  logic [3:0] aw_id_q [$];
  logic [35:0] aw_addr_q [$];
  logic [127:0] w_data_q [$];
  logic [15:0] w_strb_q [$];
  bresp_t b_list [$];
  rburst_t r_list [$];
  int r_current;
  int b_current;
  longint unsigned r_held = 0;

  // Previous cycle, for the stability checks
  int reset_cycles;
  int aw_taken;
  int w_taken;
  logic held_aw;
  logic held_w;
  logic held_ar;
  logic [64:0] held_aw_payload;
  logic [144:0] held_w_payload;
  logic [64:0] held_ar_payload;

  function automatic int unsigned random();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic bit chance(input int pct);
    return (random() % 100) < pct;
  endfunction

  function automatic int between(input int low, input int high);
    if (high <= low)
      return low;
    return low + int'(random() % (high - low + 1));
  endfunction

  function automatic logic [127:0] poison(input logic [35:0] addr);
    return {addr[31:0] ^ 32'hDEAD_BEEF, addr[31:0] ^ 32'h0BAD_F00D, ~addr[31:0], addr[31:0] ^ 32'h5A5A_A5A5};
  endfunction

  // Bench access to memory
  function automatic logic [127:0] peek(input logic [35:0] addr);
    if (mem.exists(addr))
      return mem[addr];
    return poison(addr);
  endfunction

  function automatic logic [15:0] peek_written(input logic [35:0] addr);
    if (written.exists(addr))
      return written[addr];
    return '0;
  endfunction

  function automatic void poke(input logic [35:0] addr, input logic [127:0] data, input logic [15:0] strb);
    logic [127:0] word;
    word = peek(addr);
    /* verilator unroll_disable */
    for (int i = 0; i < 16; i++)
      if (strb[i])
        word[8*i +: 8] = data[8*i +: 8];
    mem[addr] = word;
  endfunction

  function automatic void clear(input logic [35:0] addr, input int words);
    /* verilator unroll_disable */
    for (int i = 0; i < words; i++) begin
      mem.delete(addr + 36'(i));
      written.delete(addr + 36'(i));
    end
  endfunction

  function automatic bit write_idle();
    return aw_id_q.size() == 0 && w_data_q.size() == 0 && b_list.size() == 0 && !awvalid && !wvalid;
  endfunction

  function automatic bit hdr_write_open(input logic [35:0] addr);
    return hdr_outstanding.exists(addr) && hdr_outstanding[addr] > 0;
  endfunction

  function automatic int fills(input logic [35:0] addr);
    if (fill_count.exists(addr))
      return fill_count[addr];
    return 0;
  endfunction

  function automatic int hdr_b_done(input logic [35:0] addr);
    if (hdr_b_count.exists(addr))
      return hdr_b_count[addr];
    return 0;
  endfunction

  // Pair an address with its data, write memory and queue the response
  function automatic void commit_writes();
    logic [35:0] addr;
    logic [1:0] resp;
    bresp_t b;
    while (aw_id_q.size() > 0 && w_data_q.size() > 0) begin
      addr = aw_addr_q.pop_front();
      b.id = aw_id_q.pop_front();
      b.addr = addr;
      resp = write_error.exists(addr) ? write_error[addr] : 2'b00;
      b.resp = resp;
      b.due = cycle + longint'(between(b_lat_min, b_lat_max));
      poke(addr, w_data_q[0], w_strb_q[0]);
      written[addr] = peek_written(addr) | w_strb_q[0];
      log_addr.push_back(addr);
      log_data.push_back(w_data_q[0]);
      log_strb.push_back(w_strb_q[0]);
      log_id.push_back(b.id);
      void'(w_data_q.pop_front());
      void'(w_strb_q.pop_front());
      b_list.push_back(b);
    end
  endfunction

  function automatic void drop_all();
    aw_id_q.delete();
    aw_addr_q.delete();
    w_data_q.delete();
    w_strb_q.delete();
    b_list.delete();
    r_list.delete();
    body_outstanding.delete();
    hdr_outstanding.delete();
    r_current = -1;
    b_current = -1;
    aw_taken = 0;
    w_taken = 0;
  endfunction

  // Pick the next response among the heads of their IDs
  function automatic int pick_b();
    int ready [$];
    logic [3:0] seen;
    seen = '0;
    /* verilator unroll_disable */
    for (int i = 0; i < b_list.size(); i++) begin
      if (!seen[b_list[i].id[1:0]] && b_list[i].due <= cycle && !hold_b[b_list[i].id[1:0]])
        ready.push_back(i);
      seen[b_list[i].id[1:0]] = 1'b1;
      if (!reorder)
        break;
    end
    if (ready.size() == 0)
      return -1;
    return ready[random() % ready.size()];
  endfunction

  function automatic int pick_r();
    int ready [$];
    logic [3:0] seen;
    seen = '0;
    /* verilator unroll_disable */
    for (int i = 0; i < r_list.size(); i++) begin
      if (!seen[r_list[i].id[1:0]] && r_list[i].due <= cycle && !hold_r[r_list[i].id[1:0]])
        ready.push_back(i);
      seen[r_list[i].id[1:0]] = 1'b1;
      if (!reorder && !oldest_first)
        break;
    end
    if (ready.size() == 0)
      return -1;
    // Order by the cycle at which the latency ran out, older AR first on a tie
    if (oldest_first && first_ready) begin
      int earliest;
      earliest = ready[0];
      foreach (ready[i])
        if (r_list[ready[i]].due < r_list[earliest].due)
          earliest = ready[i];
      return earliest;
    end
    if (oldest_first)
      return ready[0];
    return ready[random() % ready.size()];
  endfunction

  initial begin
    awready = 0;
    wready = 0;
    arready = 0;
    bvalid = 0;
    bid = '0;
    bresp = '0;
    rvalid = 0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 0;
    cycle = 0;
    reset_cycles = 0;
    held_aw = 0;
    held_w = 0;
    held_ar = 0;
    drop_all();
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // Hold everything in reset, after the block's reset synchronizer has acted
    if (!rst_n) begin
      reset_cycles = reset_cycles + 1;
      drop_all();
      held_aw = 0;
      held_w = 0;
      held_ar = 0;
      if (reset_cycles >= RESET_GRACE) begin
        if (awvalid !== 1'b0)
          fbc_tb.fail("axi: AWVALID not low while ARESETn is asserted");
        if (wvalid !== 1'b0)
          fbc_tb.fail("axi: WVALID not low while ARESETn is asserted");
        if (arvalid !== 1'b0)
          fbc_tb.fail("axi: ARVALID not low while ARESETn is asserted");
      end
      awready <= 0;
      wready <= 0;
      arready <= 0;
      bvalid <= 0;
      rvalid <= 0;
      rlast <= 0;
    end else begin
      reset_cycles = 0;

      // Check that a valid stays up with a stable payload until taken
      if (held_aw && (awvalid !== 1'b1 || {awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot} !== held_aw_payload))
        fbc_tb.fail("axi: AW changed while AWVALID was waiting");
      if (held_w && (wvalid !== 1'b1 || {wdata, wstrb, wlast} !== held_w_payload))
        fbc_tb.fail("axi: W changed while WVALID was waiting");
      if (held_ar && (arvalid !== 1'b1 || {arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot} !== held_ar_payload))
        fbc_tb.fail("axi: AR changed while ARVALID was waiting");
      held_aw = awvalid && !awready;
      held_w = wvalid && !wready;
      held_ar = arvalid && !arready;
      held_aw_payload = {awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot};
      held_w_payload = {wdata, wstrb, wlast};
      held_ar_payload = {arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot};

      // Check the write address
      if (awvalid) begin
        if (awid > 4'd1)
          fbc_tb.fail($sformatf("axi: AWID %0d", awid));
        if (awlen !== 8'd0 || awsize !== 3'd4 || awburst !== 2'b01)
          fbc_tb.fail($sformatf("axi: write burst len %0d size %0d burst %0d, expected one 16-byte INCR beat", awlen, awsize, awburst));
        if (awlock !== 1'b0 || awcache !== 4'b0011 || awprot !== 3'b000)
          fbc_tb.fail($sformatf("axi: AW lock %b cache %b prot %b", awlock, awcache, awprot));
        if (awaddr[3:0] !== 4'd0)
          fbc_tb.fail($sformatf("axi: unaligned write address %h", awaddr));
        if (awid == 4'd1 && slot_of_hdr.exists(awaddr[39:4]) && body_outstanding.exists(slot_of_hdr[awaddr[39:4]]) && body_outstanding[slot_of_hdr[awaddr[39:4]]] > 0)
          fbc_tb.fail($sformatf("axi: header write %h offered with %0d body writes of its tile unanswered", awaddr, body_outstanding[slot_of_hdr[awaddr[39:4]]]));
      end

      // Check that W never leads its AW
      if (wvalid) begin
        if (aw_taken + int'(awvalid) <= w_taken)
          fbc_tb.fail("axi: W offered before its AW");
        if (wlast !== 1'b1)
          fbc_tb.fail("axi: WLAST low on a single-beat write");
      end

      // Check the read address
      if (arvalid) begin
        if (arid > 4'd2)
          fbc_tb.fail($sformatf("axi: ARID %0d", arid));
        if (arsize !== 3'd4 || arburst !== 2'b01 || arlen > 8'd3 || (arid == 4'd2 && arlen !== 8'd0))
          fbc_tb.fail($sformatf("axi: read burst id %0d len %0d size %0d burst %0d", arid, arlen, arsize, arburst));
        if (arlock !== 1'b0 || arcache !== 4'b0011 || arprot !== 3'b000)
          fbc_tb.fail($sformatf("axi: AR lock %b cache %b prot %b", arlock, arcache, arprot));
        if (araddr[3:0] !== 4'd0)
          fbc_tb.fail($sformatf("axi: unaligned read address %h", araddr));
        if (arid != 4'd2 && {1'b0, araddr[5:4]} + arlen[2:0] > 3'd3)
          fbc_tb.fail($sformatf("axi: body read %h len %0d crosses a substream slot", araddr, arlen));
      end

      // Take addresses and data
      if (awvalid && awready) begin
        aw_taken = aw_taken + 1;
        aw_id_q.push_back(awid);
        aw_addr_q.push_back(awaddr[39:4]);
        if (awid == 4'd0)
          body_outstanding[awaddr[39:10]] = body_outstanding.exists(awaddr[39:10]) ? body_outstanding[awaddr[39:10]] + 1 : 1;
        else begin
          hdr_outstanding[awaddr[39:4]] = hdr_outstanding.exists(awaddr[39:4]) ? hdr_outstanding[awaddr[39:4]] + 1 : 1;
          hdr_aw_count[awaddr[39:4]] = hdr_aw_count.exists(awaddr[39:4]) ? hdr_aw_count[awaddr[39:4]] + 1 : 1;
        end
      end
      if (wvalid && wready) begin
        w_taken = w_taken + 1;
        w_data_q.push_back(wdata);
        w_strb_q.push_back(wstrb);
      end
      commit_writes();

      if (trace && awvalid && awready)
        $display("axi %0d: AW id %0d addr %h", cycle, awid, awaddr);
      if (trace && arvalid && arready)
        $display("axi %0d: AR id %0d addr %h len %0d", cycle, arid, araddr, arlen);
      if (trace && rvalid && rready)
        $display("axi %0d: R id %0d data %h resp %0d last %b", cycle, rid, rdata, rresp, rlast);
      if (trace && bvalid && bready)
        $display("axi %0d: B id %0d resp %0d", cycle, bid, bresp);

      if (arvalid && arready) begin
        rburst_t r;
        r.id = arid;
        r.addr = araddr[39:4];
        r.len = int'(arlen);
        r.beat = 0;
        r.due = cycle + longint'(between(r_lat_min, r_lat_max));
        r.taken = cycle;
        r.held_then = r_held;
        r.offered = 0;
        // Read memory now, so that a read overtaken by a write returns the old data
        /* verilator unroll_disable */
        for (int i = 0; i <= r.len; i++) begin
          r.data[128*i +: 128] = peek(r.addr + 36'(i));
          r.resp[2*i +: 2] = read_error.exists(r.addr + 36'(i)) ? read_error[r.addr + 36'(i)] : 2'b00;
        end
        r_list.push_back(r);
        if (arid == 4'd2)
          fill_count[r.addr] = fills(r.addr) + 1;
      end

      // Retire the write response
      if (bvalid && bready) begin
        bresp_t b;
        b = b_list[b_current];
        b_list.delete(b_current);
        b_current = -1;
        if (b.id == 4'd0)
          body_outstanding[b.addr[35:6]] = body_outstanding[b.addr[35:6]] - 1;
        else begin
          hdr_outstanding[b.addr] = hdr_outstanding[b.addr] - 1;
          hdr_b_count[b.addr] = hdr_b_done(b.addr) + 1;
        end
      end

      // Count cycles in which RREADY holds a beat
      if (rvalid && !rready)
        r_held = r_held + 1;

      // Retire the read beat
      if (rvalid && rready) begin
        r_list[r_current].beat = r_list[r_current].beat + 1;
        if (r_list[r_current].beat > r_list[r_current].len) begin
          r_list.delete(r_current);
          r_current = -1;
        end else if (interleave)
          r_current = -1;
      end

      // Offer the next write response
      if (!(bvalid && !bready)) begin
        b_current = pick_b();
        if (b_current >= 0) begin
          bvalid <= 1;
          bid <= b_list[b_current].id;
          bresp <= b_list[b_current].resp;
        end else begin
          bvalid <= 0;
          bid <= 4'(random());
          bresp <= 2'(random());
        end
      end

      // Offer the next read beat, keeping a burst whole unless interleaving
      if (!(rvalid && !rready)) begin
        if (r_current < 0)
          r_current = pick_r();
        if (r_current >= 0) begin
          // Record the longest wait for a first beat
          if (!r_list[r_current].offered) begin
            int wait_cycles;
            wait_cycles = int'(cycle - r_list[r_current].taken - (r_held - r_list[r_current].held_then));
            r_list[r_current].offered = 1;
            if (wait_cycles > r_wait_max)
              r_wait_max = wait_cycles;
          end
          rvalid <= 1;
          rid <= r_list[r_current].id;
          rdata <= r_list[r_current].data[128*r_list[r_current].beat +: 128];
          rresp <= r_list[r_current].resp[2*r_list[r_current].beat +: 2];
          rlast <= r_list[r_current].beat == r_list[r_current].len;
        end else begin
          rvalid <= 0;
          rid <= 4'(random());
          rdata <= {4{random()}};
          rresp <= 2'(random());
          rlast <= 1'(random());
        end
      end

      awready <= chance(aw_ready_pct);
      wready <= chance(w_ready_pct);
      arready <= chance(ar_ready_pct);
    end
  end

endmodule
