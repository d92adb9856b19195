// AXI4 memory for the checks
`timescale 1ns/1ps

module check_axi_memory #(
  parameter int WORDS = 4096,
  parameter int QUEUE = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         awvalid,
  output logic         awready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,

  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic         arvalid,
  output logic         arready,
  output logic [3:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  localparam int INDEX_BITS = $clog2(WORDS);

  logic [127:0] mem [0:WORDS-1];

  // Requests waiting, as circular queues
  logic [3:0]  aw_id   [0:QUEUE-1];
  logic [39:0] aw_addr [0:QUEUE-1];
  logic [3:0]  ar_id   [0:QUEUE-1];
  logic [39:0] ar_addr [0:QUEUE-1];
  logic [7:0]  ar_len  [0:QUEUE-1];
  logic [3:0]  b_id    [0:QUEUE-1];
  int aw_head, aw_count, ar_head, ar_count, b_head, b_count;
  int beat;
  int read_index;

  // Counts for the bench
  int reads_by_id [0:15];
  int writes;
  int errors;

  // Clear the memory to zero
  initial begin
    for (int i = 0; i < WORDS; i++) begin
      mem[i] = '0;
    end
    for (int i = 0; i < 16; i++) begin
      reads_by_id[i] = 0;
    end
    writes = 0;
    errors = 0;
    rdata = '0;
  end

  function automatic int index_of(input logic [39:0] addr);
    if ($isunknown(addr) || (addr >> (INDEX_BITS + 4)) != 0) begin
      return -1;
    end
    return int'(addr[INDEX_BITS+3:4]);
  endfunction

  // Store one 128-bit word, for preloading
  task automatic store(input logic [39:0] addr, input logic [127:0] data);
    int index;
    index = index_of(addr);
    if (index < 0) begin
      $display("axi memory: preload address %h outside the model", addr);
      errors++;
    end else begin
      mem[index] = data;
    end
  endtask

  assign awready = rst_n && aw_count < QUEUE;
  assign arready = rst_n && ar_count < QUEUE;
  assign wready = rst_n && aw_count > 0;
  assign bvalid = rst_n && b_count > 0;
  assign bid = b_id[b_head];
  assign bresp = 2'b00;
  assign rvalid = rst_n && ar_count > 0;
  assign rid = ar_id[ar_head];
  assign rresp = 2'b00;
  assign rlast = beat == int'(ar_len[ar_head]);

  // Sample the master at the falling edge, where every signal has settled
  logic         take_aw, take_w, take_b, take_ar, take_r, last_r;
  logic [3:0]   s_awid, s_arid;
  logic [39:0]  s_awaddr, s_araddr;
  logic [7:0]   s_awlen, s_arlen;
  logic [127:0] s_wdata;
  logic [15:0]  s_wstrb;

  always @(negedge clk) begin
    take_aw = awvalid === 1'b1 && awready;
    take_w = wvalid === 1'b1 && wready;
    take_b = bvalid && bready === 1'b1;
    take_ar = arvalid === 1'b1 && arready;
    take_r = rvalid && rready === 1'b1;
    last_r = rlast;
    s_awid = awid;
    s_awaddr = awaddr;
    s_awlen = awlen;
    s_wdata = wdata;
    s_wstrb = wstrb;
    s_arid = arid;
    s_araddr = araddr;
    s_arlen = arlen;
  end

  // Act on those handshakes just after the rising edge, so the block never
  // sees this model change in the same time step as its own flops.
  always @(posedge clk) begin
    #0.05;
    if (!rst_n) begin
      aw_head = 0;
      aw_count = 0;
      ar_head = 0;
      ar_count = 0;
      b_head = 0;
      b_count = 0;
      beat = 0;
    end else begin
      // Take write addresses and data
      if (take_aw) begin
        aw_id[(aw_head + aw_count) % QUEUE] = s_awid;
        aw_addr[(aw_head + aw_count) % QUEUE] = s_awaddr;
        if (s_awlen != 0) begin
          $display("axi memory: %t write burst of %0d beats", $realtime, s_awlen + 1);
          errors++;
        end
        aw_count++;
      end
      if (take_w) begin
        int index;
        index = index_of(aw_addr[aw_head]);
        if (index < 0) begin
          $display("axi memory: %t write to %h outside the model", $realtime, aw_addr[aw_head]);
          errors++;
        end else begin
          for (int i = 0; i < 16; i++) begin
            if (s_wstrb[i]) begin
              mem[index][8*i +: 8] = s_wdata[8*i +: 8];
            end
          end
        end
        b_id[(b_head + b_count) % QUEUE] = aw_id[aw_head];
        b_count++;
        writes++;
        aw_head = (aw_head + 1) % QUEUE;
        aw_count--;
      end
      if (take_b) begin
        b_head = (b_head + 1) % QUEUE;
        b_count--;
      end

      // Take read addresses and return their beats in order
      if (take_r) begin
        if (last_r) begin
          ar_head = (ar_head + 1) % QUEUE;
          ar_count--;
          beat = 0;
        end else begin
          beat++;
        end
      end
      if (take_ar) begin
        if (index_of(s_araddr) < 0) begin
          $display("axi memory: %t read of %h outside the model", $realtime, s_araddr);
          errors++;
        end
        ar_id[(ar_head + ar_count) % QUEUE] = s_arid;
        ar_addr[(ar_head + ar_count) % QUEUE] = s_araddr;
        ar_len[(ar_head + ar_count) % QUEUE] = s_arlen;
        if (!$isunknown(s_arid)) begin
          reads_by_id[s_arid]++;
        end
        ar_count++;
      end
    end

    // Present the current read beat, zero outside the model
    read_index = ar_count > 0 ? index_of(ar_addr[ar_head] + 40'(16 * beat)) : -1;
    rdata = read_index >= 0 ? mem[read_index] : '0;
  end

endmodule
