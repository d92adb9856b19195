// Texture port agent
`timescale 1ns/1ps

module fbc_tb_tex #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         closed,

  output logic         req_valid,
  input  logic         req_ready,
  output logic [15:0]  req_tile,
  output logic [1:0]   req_sub,

  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic [31:0]  pix_data,

  input  logic         arvalid,
  input  logic         arready,
  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen
);

  localparam int RESET_GRACE = 5;
  localparam int TAG_CLEAR_CYCLES = 256;
  localparam int SLOTS = 8;

  // Settings, written by the test
  int unsigned rng = 32'h9E37_79B9;
  int req_gap_pct = 0;
  int stall_pct = 0;
  bit trace = 0;

  // Requests waiting to be offered
  typedef struct {
    logic [15:0] tile;
    logic [1:0] sub;
    bit check_pixels;
    bit check_reads;
    bit any_slot;
    logic [127:0] header;
    logic [35:0] slot;
  } request_t;

  request_t waiting [$];
  request_t flight [$];
  logic [31:0] waiting_pixels [$];
  logic [31:0] flight_pixels [$];
  int flight_serial [$];
  int received;
  bit offering;
  bit mismatched;
  int serial;

  // Expected body reads of requests in flight
  int read_serial [$];
  logic [35:0] read_addr [$];
  int read_len [$];

  // Records read by the bench
  longint unsigned cycle;
  int accepted;
  int completed;
  longint unsigned done_cycle [$];

  int reset_cycles;
  int run_cycles;
  logic held_pixel;
  logic [31:0] held_data;

  function automatic int unsigned random();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic bit chance(input int pct);
    return (random() % 100) < pct;
  endfunction

  // Queue a request, then its 64 expected pixels
  function automatic void push(input logic [15:0] tile, input logic [1:0] sub, input bit check_pixels, input bit check_reads,
                               input bit any_slot, input logic [127:0] header, input logic [35:0] slot);
    request_t r;
    r.any_slot = any_slot;
    r.tile = tile;
    r.sub = sub;
    r.check_pixels = check_pixels;
    r.check_reads = check_reads;
    r.header = header;
    r.slot = slot;
    waiting.push_back(r);
  endfunction

  function automatic void push_pixel(input logic [31:0] pixel);
    waiting_pixels.push_back(pixel);
  endfunction

  function automatic int queued();
    return waiting.size();
  endfunction

  function automatic int in_flight();
    return flight.size();
  endfunction

  function automatic bit idle();
    return waiting.size() == 0 && flight.size() == 0;
  endfunction

  // Drop waiting requests, but keep one that is being offered, since a valid request is never withdrawn.
  // The bases may change before it is taken, so its reads go unchecked. The offer is read from a copy
  // that is set with the valid's update, so a call in the same step as a clock edge sees its new value.
  function automatic void flush();
    int keep;
    keep = offering ? 1 : 0;
    while (waiting.size() > keep)
      void'(waiting.pop_back());
    while (waiting_pixels.size() > 64 * keep)
      void'(waiting_pixels.pop_back());
    if (keep == 1) begin
      waiting[0].check_reads = 0;
      waiting[0].any_slot = 1;
    end
  endfunction

  // List the body reads that the header asks for
  function automatic void expect_reads(input request_t r, input int id);
    int end_offset;
    if (r.header[80 + r.sub]) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 4; i++) begin
        read_serial.push_back(id);
        read_addr.push_back(r.slot + 36'(4 * i));
        read_len.push_back(3);
      end
    end else begin
      /* verilator unroll_disable */
      for (int c = 0; c < 4; c++) begin
        end_offset = int'(r.header[5 * (4 * r.sub + c) +: 5]);
        if (end_offset > 16)
          end_offset = 16;
        if (end_offset > 0) begin
          read_serial.push_back(id);
          read_addr.push_back(r.slot + 36'(4 * c));
          read_len.push_back((end_offset + 3) / 4 - 1);
        end
      end
    end
  endfunction

  function automatic void check_read(input logic [35:0] addr, input int len);
    /* verilator unroll_disable */
    for (int i = 0; i < read_addr.size(); i++)
      if (read_addr[i] == addr && read_len[i] == len) begin
        read_serial.delete(i);
        read_addr.delete(i);
        read_len.delete(i);
        return;
      end
    /* verilator unroll_disable */
    for (int i = 0; i < flight.size(); i++)
      if (!flight[i].check_reads && (flight[i].any_slot || (addr >= flight[i].slot && addr < flight[i].slot + 36'd16)))
        return;
    fbc_tb.fail($sformatf("tex%0d: body read %h len %0d belongs to no request in flight (%0d in flight, first tile %0d sub %0d slot %h)",
                          PORT, {addr, 4'h0}, len, flight.size(), flight.size() > 0 ? flight[0].tile : 16'd0, flight.size() > 0 ? flight[0].sub : 2'd0,
                          flight.size() > 0 ? {flight[0].slot, 4'h0} : 40'd0));
  endfunction

  initial begin
    req_valid = 0;
    req_tile = '0;
    req_sub = '0;
    pix_ready = 0;
    cycle = 0;
    reset_cycles = 0;
    run_cycles = 0;
    held_pixel = 0;
    received = 0;
    offering = 0;
    mismatched = 0;
    serial = 0;
    accepted = 0;
    completed = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (!rst_n) begin
      reset_cycles = reset_cycles + 1;
      run_cycles = 0;
      held_pixel = 0;

      // Lose what was in flight, and offer waiting requests after the grace time
      if (reset_cycles == 1) begin
        flight.delete();
        flight_serial.delete();
        flight_pixels.delete();
        read_serial.delete();
        read_addr.delete();
        read_len.delete();
        received = 0;
      end
      if (reset_cycles >= RESET_GRACE) begin
        if (req_ready !== 1'b0)
          fbc_tb.fail($sformatf("tex%0d: request ready during reset", PORT));
        if (pix_valid !== 1'b0)
          fbc_tb.fail($sformatf("tex%0d: pixel valid during reset", PORT));
      end
      if (reset_cycles > RESET_GRACE + 2 && waiting.size() > 0) begin
        offering = 1;
        req_valid <= 1;
        req_tile <= waiting[0].tile;
        req_sub <= waiting[0].sub;
      end else
        offering = 0;
        req_valid <= 0;
      pix_ready <= chance(50);
    end else begin
      reset_cycles = 0;
      run_cycles = run_cycles + 1;

      // Check when the port must refuse requests
      if (req_ready) begin
        if (run_cycles <= TAG_CLEAR_CYCLES)
          fbc_tb.fail($sformatf("tex%0d: request ready %0d cycles after reset, before the tags can be clear", PORT, run_cycles));
        if (closed)
          fbc_tb.fail($sformatf("tex%0d: request ready while CTRL.ENABLE is 0", PORT));
        if (flight.size() >= SLOTS)
          fbc_tb.fail($sformatf("tex%0d: request ready with %0d requests in flight", PORT, flight.size()));
      end

      // Take a request
      if (req_valid && req_ready) begin
        request_t r;
        if (waiting.size() == 0)
          $fatal(1, "tex%0d: request taken with none waiting", PORT);
        r = waiting.pop_front();
        if (trace)
          $display("tex%0d %0d: request tile %0d sub %0d slot %h", PORT, cycle, r.tile, r.sub, {r.slot, 4'h0});
        flight.push_back(r);
        /* verilator unroll_disable */
        for (int i = 0; i < 64; i++)
          flight_pixels.push_back(waiting_pixels.pop_front());
        flight_serial.push_back(serial);
        if (r.check_reads)
          expect_reads(r, serial);
        serial = serial + 1;
        accepted = accepted + 1;
      end

      // Check body reads of this port
      if (arvalid && arready && arid == 4'(PORT))
        check_read(araddr[39:4], int'(arlen));

      // Check the pixel handshake
      if (held_pixel && (pix_valid !== 1'b1 || pix_data !== held_data))
        fbc_tb.fail($sformatf("tex%0d: pixel changed while waiting for ready", PORT));
      held_pixel = pix_valid && !pix_ready;
      held_data = pix_data;
      if (pix_valid && flight.size() == 0)
        fbc_tb.fail($sformatf("tex%0d: pixel offered with no request in flight", PORT));
      else if (pix_valid && pix_ready) begin
        if (flight[0].check_pixels && pix_data !== flight_pixels[received] && !mismatched) begin
          fbc_tb.fail($sformatf("tex%0d: tile %0d sub %0d pixel %0d is %h, expected %h", PORT, flight[0].tile, flight[0].sub, received, pix_data, flight_pixels[received]));
          mismatched = 1;
        end
        received = received + 1;
        if (received == 64) begin
          if (trace)
            $display("tex%0d %0d: returned tile %0d sub %0d", PORT, cycle, flight[0].tile, flight[0].sub);
          /* verilator unroll_disable */
          for (int i = 0; i < read_serial.size(); i++)
            if (read_serial[i] == flight_serial[0])
              fbc_tb.fail($sformatf("tex%0d: tile %0d sub %0d returned without reading %h len %0d", PORT, flight[0].tile, flight[0].sub, {read_addr[i], 4'h0}, read_len[i]));
          void'(flight.pop_front());
          void'(flight_serial.pop_front());
          /* verilator unroll_disable */
          for (int i = 0; i < 64; i++)
            void'(flight_pixels.pop_front());
          received = 0;
          mismatched = 0;
          completed = completed + 1;
          done_cycle.push_back(cycle);
        end
      end

      // Offer the next request, holding it until taken
      if (!(req_valid && !req_ready)) begin
        if (waiting.size() > 0 && !chance(req_gap_pct)) begin
          offering = 1;
          req_valid <= 1;
          req_tile <= waiting[0].tile;
          req_sub <= waiting[0].sub;
        end else begin
          offering = 0;
          req_valid <= 0;
          req_tile <= 16'(random());
          req_sub <= 2'(random());
        end
      end
      pix_ready <= !chance(stall_pct);
    end
  end

endmodule
