// AXI4 master
module fbc_axi_master
  import fbc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         aresetn,
  input  logic         scan_en,

  input  logic         body_wr_valid,
  output logic         body_wr_ready,
  input  logic [39:4]  body_wr_addr,
  input  logic [127:0] body_wr_data,
  input  logic [15:0]  body_wr_strb,
  output logic         body_b_valid,
  output logic         body_b_error,

  input  logic                   hdr_wr_valid,
  output logic                   hdr_wr_ready,
  input  logic [39:4]            hdr_wr_addr,
  input  logic [HEADER_BITS-1:0] hdr_wr_data,
  output logic         hdr_b_valid,
  output logic         hdr_b_error,

  input  logic [1:0]         lane_ar_valid,
  output logic [1:0]         lane_ar_ready,
  input  logic [1:0][39:4]   lane_ar_addr,
  input  logic [1:0][1:0]    lane_ar_len,
  output logic [1:0]         lane_r_valid,
  input  logic [1:0]         lane_r_ready,
  output logic [1:0][127:0]  lane_r_data,
  output logic [1:0][1:0]    lane_r_resp,
  output logic [1:0]         lane_r_last,

  input  logic         fill_ar_valid,
  output logic         fill_ar_ready,
  input  logic [39:4]  fill_ar_addr,
  output logic                   fill_r_capture,
  output logic [HEADER_BITS-1:0] fill_r_data,
  output logic                   fill_r_valid,
  output logic [1:0]             fill_r_resp,

  output logic [3:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awlock,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  output logic [3:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arlock,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [3:0]   axi_rid,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready
);

  localparam int READ_SOURCES = 3;

  // Hold four beats a lane and 14 more in entries that both lanes share,
  // and let a lane owe at most 28 beats. A lane stores at most a beat every
  // two cycles, and with dense sub-blocks a beat every four, since its
  // buffer port then reads and writes in every cycle. An L2 may return one
  // lane's beats ahead of the other's: in the order of ARs that went out
  // while the other lane's reads were few, or first where that lane's reads
  // drew the shorter latencies. Those beats take up shared entries that the
  // other lane is not using, so the beats behind them reach the other lane.
  // RREADY falls only while all 14 shared entries are in use. The credit
  // covers a read latency of 60 cycles: 28 beats are 112 cycles of one
  // lane's data at rate.
  localparam int R_OWN = 4;
  localparam int R_SHARED = 14;
  localparam int R_CREDIT = 28;
  localparam int R_OWN_POINTER_BITS = $clog2(R_OWN);
  localparam int R_OWN_COUNT_BITS = $clog2(R_OWN + 1);
  localparam int R_INDEX_BITS = $clog2(R_SHARED);
  localparam int R_SHARED_COUNT_BITS = $clog2(R_SHARED + 1);

  function automatic logic [1:0] next_source(input logic [1:0] from, input logic [1:0] step);
    logic [2:0] sum;
    sum = {1'b0, from} + {1'b0, step};
    return (sum >= 3'(READ_SOURCES)) ? 2'(sum - 3'(READ_SOURCES)) : sum[1:0];
  endfunction

  // Write channels
  logic         aw_valid_q;
  logic         w_valid_q;
  logic         aw_id_q;
  logic [39:4]  aw_addr_q;
  logic [127:0] w_data_q;
  logic [15:0]  w_strb_q;
  logic         write_room;
  logic         write_load;
  logic         grant_hdr;
  logic         prefer_hdr_q;
  logic         write_clk;

  // Keep each write's AW and W together, so W is never offered before AW
  assign write_room = (~aw_valid_q | axi_awready) & (~w_valid_q | axi_wready);
  assign grant_hdr = hdr_wr_valid & (~body_wr_valid | prefer_hdr_q);
  assign write_load = write_room & (body_wr_valid | hdr_wr_valid);
  assign body_wr_ready = write_room & ~grant_hdr;
  assign hdr_wr_ready = write_room & grant_hdr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_valid_q <= 1'b0;
      w_valid_q <= 1'b0;
      prefer_hdr_q <= 1'b0;
    end else begin
      aw_valid_q <= write_load | (aw_valid_q & ~axi_awready);
      w_valid_q <= write_load | (w_valid_q & ~axi_wready);
      if (write_load) begin
        prefer_hdr_q <= ~grant_hdr;
      end
    end
  end

  fbc_clock_gate u_write_clock_gate (
    .clk(clk),
    .enable(write_load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    aw_id_q <= grant_hdr;
    aw_addr_q <= grant_hdr ? hdr_wr_addr : body_wr_addr;
    w_data_q <= grant_hdr ? {{(128 - HEADER_BITS){1'b0}}, hdr_wr_data} : body_wr_data;
    w_strb_q <= grant_hdr ? 16'hFFFF : body_wr_strb;
  end

  // Gate the valids with ARESETn
  // The valid flops clear only behind the reset synchronizer, up to three
  // edges after rst_n falls, and AXI4 wants the valids low from the
  // assertion on. The flops are still clear when the pin is released.
  assign axi_awvalid = aw_valid_q & aresetn;
  assign axi_awid = aw_id_q ? AXI_ID_HDR : AXI_ID_BODY;
  assign axi_awaddr = {aw_addr_q, 4'd0};
  assign axi_awlen = 8'd0;
  assign axi_awsize = AXI_SIZE_16B;
  assign axi_awburst = AXI_BURST_INCR;
  assign axi_awlock = 1'b0;
  assign axi_awcache = AXI_CACHE;
  assign axi_awprot = AXI_PROT;
  assign axi_wvalid = w_valid_q & aresetn;
  assign axi_wdata = w_data_q;
  assign axi_wstrb = w_strb_q;
  assign axi_wlast = 1'b1;

  // Write responses, always taken
  logic       bready_q;
  logic       b_valid_q;
  logic [3:0] b_id_q;
  logic       b_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bready_q <= 1'b0;
      b_valid_q <= 1'b0;
      b_id_q <= '0;
      b_error_q <= 1'b0;
    end else begin
      bready_q <= 1'b1;
      b_valid_q <= axi_bvalid & bready_q;
      b_id_q <= axi_bid;
      b_error_q <= axi_bresp != AXI_RESP_OKAY;
    end
  end

  assign axi_bready = bready_q;
  assign body_b_valid = b_valid_q & (b_id_q == AXI_ID_BODY);
  assign hdr_b_valid = b_valid_q & (b_id_q == AXI_ID_HDR);
  assign body_b_error = b_error_q;
  assign hdr_b_error = b_error_q;

  // Read requests, one registered slot per source so each ready is a flop
  logic [READ_SOURCES-1:0]       source_valid_q;
  logic [READ_SOURCES-1:0][39:4] source_addr_q;
  logic [READ_SOURCES-1:0][1:0]  source_len_q;
  logic [READ_SOURCES-1:0]       source_push;
  logic [READ_SOURCES-1:0][39:4] source_addr;
  logic [READ_SOURCES-1:0][1:0]  source_len;
  logic [READ_SOURCES-1:0]       grant;
  logic [1:0]                    last_grant_q;
  logic                          ar_valid_q;
  logic [1:0]                    ar_id_q;
  logic [39:4]                   ar_addr_q;
  logic [1:0]                    ar_len_q;
  logic                          ar_load;
  logic [READ_SOURCES-1:0]       eligible;
  logic [1:0][4:0]               lane_owed_q;
  logic [1:0]                    lane_pop;

  assign source_push[0] = lane_ar_valid[0] & ~source_valid_q[0];
  assign source_push[1] = lane_ar_valid[1] & ~source_valid_q[1];
  assign source_push[2] = fill_ar_valid & ~source_valid_q[2];
  assign source_addr = {fill_ar_addr, lane_ar_addr[1], lane_ar_addr[0]};
  assign source_len = {2'd0, lane_ar_len[1], lane_ar_len[0]};
  assign lane_ar_ready = ~source_valid_q[1:0];
  assign fill_ar_ready = ~source_valid_q[2];

  // Hold a lane's AR while its owed beats, counted from the AR until each
  // leaves the R buffer, would pass the credit. An L2 that answers in order
  // would otherwise queue several sub-blocks of one lane ahead of the other's.
  always_comb begin
    eligible = source_valid_q;
    for (int lane = 0; lane < 2; lane++) begin
      if (6'(lane_owed_q[lane]) + 6'(source_len_q[lane]) >= 6'(R_CREDIT)) begin
        eligible[lane] = 1'b0;
      end
    end
  end

  // Count the owed beats
  // Both sums are formed ahead of ar_load, which comes late from axi_arready,
  // so that it only selects between them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_owed_q <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        if (ar_load && grant[lane]) begin
          lane_owed_q[lane] <= lane_owed_q[lane] + 5'(source_len_q[lane]) + 5'd1 - 5'(lane_pop[lane]);
        end else begin
          lane_owed_q[lane] <= lane_owed_q[lane] - 5'(lane_pop[lane]);
        end
      end
    end
  end

  // Grant round-robin, starting after the last source served
  always_comb begin
    grant = '0;
    for (int step = 1; step <= READ_SOURCES; step++) begin
      logic [1:0] source;
      source = next_source(last_grant_q, 2'(step));
      if (grant == '0 && eligible[source]) begin
        grant[source] = 1'b1;
      end
    end
  end

  assign ar_load = (~ar_valid_q | axi_arready) & (eligible != '0);

  for (genvar source = 0; source < READ_SOURCES; source++) begin : g_source
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        source_valid_q[source] <= 1'b0;
      end else if (source_push[source]) begin
        source_valid_q[source] <= 1'b1;
      end else if (ar_load && grant[source]) begin
        source_valid_q[source] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (source_push[source]) begin
        source_addr_q[source] <= source_addr[source];
        source_len_q[source] <= source_len[source];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid_q <= 1'b0;
      last_grant_q <= 2'd2;
    end else begin
      ar_valid_q <= ar_load | (ar_valid_q & ~axi_arready);
      if (ar_load) begin
        last_grant_q <= grant[1] ? 2'd1 : (grant[2] ? 2'd2 : 2'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load) begin
      ar_id_q <= grant[1] ? 2'd1 : (grant[2] ? 2'd2 : 2'd0);
      ar_addr_q <= grant[1] ? source_addr_q[1] : (grant[2] ? source_addr_q[2] : source_addr_q[0]);
      ar_len_q <= grant[1] ? source_len_q[1] : (grant[2] ? source_len_q[2] : source_len_q[0]);
    end
  end

  assign axi_arvalid = ar_valid_q & aresetn;
  assign axi_arid = {2'd0, ar_id_q};
  assign axi_araddr = {ar_addr_q, 4'd0};
  assign axi_arlen = {6'd0, ar_len_q};
  assign axi_arsize = AXI_SIZE_16B;
  assign axi_arburst = AXI_BURST_INCR;
  assign axi_arlock = 1'b0;
  assign axi_arcache = AXI_CACHE;
  assign axi_arprot = AXI_PROT;

  // Read data input register. The ready is set for the beat that will sit
  // in it next cycle: a lane's beat moves on while an entry is free, and
  // fill beats and beats of other IDs always move.
  logic         rready_q;
  logic         r_take;
  logic         r_valid_q;
  logic [3:0]   r_id_q;
  logic [127:0] r_data_q;
  logic [1:0]   r_resp_q;
  logic         r_last_q;
  logic         r_clk;
  logic         r_move;
  logic         r_stays;
  logic [1:0]   lane_beat;
  logic [1:0]   lane_push;
  logic [1:0]   direct;
  logic [1:0]   to_shared;
  logic         next_room;
  logic         taken_room;
  logic         held_room;
  logic         fill_valid_q;
  logic [1:0]   fill_resp_q;

  assign r_take = axi_rvalid & rready_q;

  fbc_clock_gate u_r_clock_gate (
    .clk(clk),
    .enable(r_take | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_id_q <= axi_rid;
    r_data_q <= axi_rdata;
    r_resp_q <= axi_rresp;
    r_last_q <= axi_rlast;
  end

  // Move a lane's beat on into its own entries while it has none in the
  // shared entries, its own have room and no shared beat moves on now, or
  // else into a shared entry, so that each lane's beats keep their order
  assign lane_beat[0] = r_valid_q & (r_id_q == AXI_ID_LANE0);
  assign lane_beat[1] = r_valid_q & (r_id_q == AXI_ID_LANE1);
  assign r_move = r_valid_q & ~(|(lane_beat & ~(direct | to_shared)));
  assign r_stays = r_valid_q & ~r_move;

  // A lane's beat can move on next cycle while a shared entry will be free
  assign taken_room = ((axi_rid != AXI_ID_LANE0) & (axi_rid != AXI_ID_LANE1)) | next_room;
  assign held_room = ~(|lane_beat) | next_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid_q <= 1'b0;
      rready_q <= 1'b0;
      fill_valid_q <= 1'b0;
      fill_resp_q <= '0;
    end else begin
      r_valid_q <= r_take | r_stays;
      if (r_take) begin
        rready_q <= taken_room;
      end else if (r_stays) begin
        rready_q <= held_room;
      end else begin
        rready_q <= 1'b1;
      end
      fill_valid_q <= r_valid_q & (r_id_q == AXI_ID_FILL);
      fill_resp_q <= r_resp_q;
    end
  end

  assign axi_rready = rready_q;

  // Hand fill data to the header cache, and its response a cycle later
  assign fill_r_capture = r_valid_q & (r_id_q == AXI_ID_FILL);
  assign fill_r_data = r_data_q[HEADER_BITS-1:0];
  assign fill_r_valid = fill_valid_q;
  assign fill_r_resp = fill_resp_q;

  // Shared R buffer entries. Each lane's beats there form a list from its
  // head to its tail, and a new beat takes the lowest free entry. One beat a
  // cycle moves on from a head into its lane's own entries, taking turns
  // when both lanes have room; a lane stores at most a beat every two cycles.
  logic [R_SHARED-1:0][127:0]            shared_data;
  logic [R_SHARED-1:0][1:0]              shared_resp;
  logic [R_SHARED-1:0]                   shared_last;
  logic [R_SHARED-1:0][R_INDEX_BITS-1:0] link_q;
  logic [R_SHARED-1:0]                   free_q;
  logic [R_SHARED-1:0]                   take;
  logic [R_INDEX_BITS-1:0]               take_index;
  logic [R_SHARED-1:0]                   release_entry;
  logic                                  shared_push;
  logic [R_SHARED_COUNT_BITS-1:0]        shared_used_q;
  logic [R_SHARED_COUNT_BITS-1:0]        shared_used_next;
  logic [1:0][R_INDEX_BITS-1:0]          head_q;
  logic [1:0][R_INDEX_BITS-1:0]          tail_q;
  logic [1:0][R_SHARED_COUNT_BITS-1:0]   shared_count_q;
  logic [1:0][R_SHARED_COUNT_BITS-1:0]   shared_count_next;
  logic [1:0]                            shared_held;
  logic [1:0]                            own_free;
  logic [1:0]                            move_wanted;
  logic [1:0]                            move;
  logic                                  move_lane;
  logic                                  turn_q;
  logic [127:0]                          move_data;
  logic [1:0]                            move_resp;
  logic                                  move_last;
  logic [1:0]                            pop;

  assign shared_held[0] = shared_count_q[0] != '0;
  assign shared_held[1] = shared_count_q[1] != '0;
  assign direct = lane_beat & ~shared_held & own_free & {2{~(|move)}};
  assign to_shared = lane_beat & ~direct & {2{shared_used_q != R_SHARED_COUNT_BITS'(R_SHARED)}};
  assign shared_push = |to_shared;

  // Pick the head that moves on
  assign move_wanted = shared_held & own_free;
  assign move_lane = (move_wanted == 2'b11) ? turn_q : move_wanted[1];
  assign move = move_wanted & (move_lane ? 2'b10 : 2'b01);
  assign move_data = shared_data[head_q[move_lane]];
  assign move_resp = shared_resp[head_q[move_lane]];
  assign move_last = shared_last[head_q[move_lane]];

  always_comb begin
    take = '0;
    take_index = '0;
    for (int entry = R_SHARED - 1; entry >= 0; entry--) begin
      if (free_q[entry]) begin
        take = R_SHARED'(1) << entry;
        take_index = R_INDEX_BITS'(entry);
      end
    end
  end

  always_comb begin
    release_entry = '0;
    if (|move) begin
      release_entry[head_q[move_lane]] = 1'b1;
    end
  end

  for (genvar entry = 0; entry < R_SHARED; entry++) begin : g_shared
    logic         entry_clk;
    logic [127:0] entry_data_q;
    logic [1:0]   entry_resp_q;
    logic         entry_last_q;

    fbc_clock_gate u_clock_gate (
      .clk(clk),
      .enable((shared_push && take[entry]) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data_q <= r_data_q;
      entry_resp_q <= r_resp_q;
      entry_last_q <= r_last_q;
    end

    assign shared_data[entry] = entry_data_q;
    assign shared_resp[entry] = entry_resp_q;
    assign shared_last[entry] = entry_last_q;
  end

  // Shared entries in use next cycle
  assign shared_used_next = shared_used_q + R_SHARED_COUNT_BITS'(shared_push) - R_SHARED_COUNT_BITS'(|move);
  assign next_room = shared_used_next != R_SHARED_COUNT_BITS'(R_SHARED);

  for (genvar lane = 0; lane < 2; lane++) begin : g_count
    assign shared_count_next[lane] = shared_count_q[lane] + R_SHARED_COUNT_BITS'(to_shared[lane])
                                   - R_SHARED_COUNT_BITS'(move[lane]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q <= '1;
      shared_used_q <= '0;
      head_q <= '0;
      tail_q <= '0;
      shared_count_q <= '0;
      turn_q <= 1'b0;
    end else begin
      free_q <= (free_q & ~(shared_push ? take : '0)) | release_entry;
      shared_used_q <= shared_used_next;
      shared_count_q <= shared_count_next;
      if (move_wanted == 2'b11) begin
        turn_q <= ~turn_q;
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (to_shared[lane]) begin
          tail_q[lane] <= take_index;
        end
        // A lane's new beat becomes its head when its list is empty or loses its last beat now
        if (to_shared[lane] && (!shared_held[lane] || (shared_count_q[lane] == R_SHARED_COUNT_BITS'(1) && move[lane]))) begin
          head_q[lane] <= take_index;
        end else if (move[lane]) begin
          head_q[lane] <= link_q[head_q[lane]];
        end
      end
    end
  end

  // Link a lane's new beat behind its tail; a link is read only after it
  // has been written, so it needs no reset
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (to_shared[lane] && shared_held[lane]) begin
        link_q[tail_q[lane]] <= take_index;
      end
    end
  end

  // Each lane's own entries, filled from the input register or from its
  // head in the shared entries, one of the two for both lanes in a cycle
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [R_OWN-1:0][127:0]        data_q;
    logic [R_OWN-1:0][1:0]          resp_q;
    logic [R_OWN-1:0]               last_q;
    logic [R_OWN_POINTER_BITS-1:0]  write_ptr_q;
    logic [R_OWN_POINTER_BITS-1:0]  read_ptr_q;
    logic [R_OWN_COUNT_BITS-1:0]    count_q;
    logic [127:0]                   write_data;
    logic [1:0]                     write_resp;
    logic                           write_last;

    assign pop[lane] = lane_r_valid[lane] & lane_r_ready[lane];
    assign lane_pop[lane] = pop[lane];
    assign lane_push[lane] = direct[lane] | move[lane];
    assign own_free[lane] = count_q != R_OWN_COUNT_BITS'(R_OWN);
    assign write_data = (|move) ? move_data : r_data_q;
    assign write_resp = (|move) ? move_resp : r_resp_q;
    assign write_last = (|move) ? move_last : r_last_q;

    for (genvar entry = 0; entry < R_OWN; entry++) begin : g_entry
      logic         entry_clk;
      logic [127:0] entry_data_q;
      logic [1:0]   entry_resp_q;
      logic         entry_last_q;

      fbc_clock_gate u_clock_gate (
        .clk(clk),
        .enable((lane_push[lane] && write_ptr_q == R_OWN_POINTER_BITS'(entry)) || !rst_n),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_data_q <= write_data;
        entry_resp_q <= write_resp;
        entry_last_q <= write_last;
      end

      assign data_q[entry] = entry_data_q;
      assign resp_q[entry] = entry_resp_q;
      assign last_q[entry] = entry_last_q;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr_q <= '0;
        read_ptr_q <= '0;
        count_q <= '0;
      end else begin
        if (lane_push[lane]) begin
          write_ptr_q <= (write_ptr_q == R_OWN_POINTER_BITS'(R_OWN - 1)) ? '0 : write_ptr_q + 1'b1;
        end
        if (pop[lane]) begin
          read_ptr_q <= (read_ptr_q == R_OWN_POINTER_BITS'(R_OWN - 1)) ? '0 : read_ptr_q + 1'b1;
        end
        count_q <= count_q + R_OWN_COUNT_BITS'(lane_push[lane]) - R_OWN_COUNT_BITS'(pop[lane]);
      end
    end

    assign lane_r_valid[lane] = count_q != '0;
    assign lane_r_data[lane] = data_q[read_ptr_q];
    assign lane_r_resp[lane] = resp_q[read_ptr_q];
    assign lane_r_last[lane] = last_q[read_ptr_q];
  end

endmodule
