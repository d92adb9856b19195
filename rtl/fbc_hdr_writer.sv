// Header writer
module fbc_hdr_writer
  import fbc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enc_rst_n,

  input  logic         pix_valid,
  input  logic         pix_ready,
  output logic         tag_full,

  input  logic         last_valid,
  input  logic [1:0]   last_tag,
  input  logic [3:0]   last_stream,
  input  logic         last_raw,
  input  logic [4:0]   last_end,
  input  logic [39:4]  last_hdr_addr,
  input  logic [6:0]   body_pending,
  input  logic         body_b_valid,

  output logic                   wr_valid,
  input  logic                   wr_ready,
  output logic [39:4]            wr_addr,
  output logic [HEADER_BITS-1:0] wr_data,

  input  logic         b_valid,
  input  logic         b_error,
  output logic         hdr_write_err,

  output logic [TILES_IN_FLIGHT-1:0]                      issued,
  output logic [TILES_IN_FLIGHT-1:0][MATCH_KEY_WIDTH-1:0] issued_key,
  output logic                                            issue_event,
  output logic [MATCH_KEY_WIDTH-1:0]                      issue_event_key,

  output logic                   update_valid,
  input  logic                   update_ready,
  output logic                   update_error,
  output logic [39:4]            update_addr,
  output logic [HEADER_BITS-1:0] update_data,

  output logic         busy
);

  typedef enum logic [2:0] {
    FREE,
    OPEN,
    WAIT,
    ISSUED,
    DONE
  } entry_state_t;

  entry_state_t                            state_q [TILES_IN_FLIGHT];
  logic [TILES_IN_FLIGHT-1:0][39:4]        addr_q;
  logic [TILES_IN_FLIGHT-1:0][HEADER_BITS-1:0] header_q;
  logic [TILES_IN_FLIGHT-1:0][15:0]        known_q;
  logic [TILES_IN_FLIGHT-1:0][6:0]         writes_left_q;
  logic [TILES_IN_FLIGHT-1:0]              error_q;

  logic         fire_q;
  logic [5:0]   beat_q;
  logic [1:0]   alloc_tag_q;
  logic [1:0]   issue_tag_q;
  logic [1:0]   b_tag_q;
  logic [1:0]   update_tag_q;
  logic         serve_update_q;
  logic [1:0]   port_tag;
  logic         header_ready;
  logic         update_pending;
  logic         issue_event_q;
  logic [1:0]   issue_event_tag_q;
  logic         hdr_write_err_q;

  logic         tile_start;
  logic         issue;
  logic         update;
  logic [15:0]  last_mask;

  // Register the pixel handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fire_q <= 1'b0;
    end else begin
      fire_q <= pix_valid & pix_ready;
    end
  end

  // Count beats from the partition reset, as the partition does, so the
  // tile starts and their sequence tags match its own
  always_ff @(posedge clk) begin
    if (!rst_n || !enc_rst_n) begin
      beat_q <= '0;
      alloc_tag_q <= '0;
    end else if (fire_q) begin
      beat_q <= beat_q + 6'd1;
      if (beat_q == '0) begin
        alloc_tag_q <= alloc_tag_q + 2'd1;
      end
    end
  end

  assign tile_start = fire_q & (beat_q == '0);

  // Hold new tiles while the next tag still has a tile in flight
  assign tag_full = state_q[alloc_tag_q] != FREE;

  // Decode the substreams that a last word completes. A raw sub-block
  // completes all four of its substreams, and its end offset is 16.
  always_comb begin
    last_mask = '0;
    for (int stream = 0; stream < 16; stream++) begin
      if (last_raw) begin
        last_mask[stream] = stream / 4 == int'(last_stream[3:2]);
      end else begin
        last_mask[stream] = stream == int'(last_stream);
      end
    end
  end

  // Share one read port of the entries between the AXI4 master and the
  // cache. The cache holds an update for several cycles, so the port stays
  // with it until the update is taken, and goes back to the master then.
  assign header_ready = (state_q[issue_tag_q] == WAIT) && (writes_left_q[issue_tag_q] == '0);
  assign update_pending = state_q[update_tag_q] == DONE;
  assign port_tag = serve_update_q ? update_tag_q : issue_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serve_update_q <= 1'b0;
    end else if (serve_update_q) begin
      serve_update_q <= ~update;
    end else begin
      serve_update_q <= ~header_ready & update_pending;
    end
  end

  // Hand the head tile's header to the AXI4 master
  assign wr_valid = ~serve_update_q & header_ready;
  assign wr_addr = addr_q[port_tag];
  assign wr_data = header_q[port_tag];
  assign issue = wr_valid & wr_ready;

  // Offer the answered header to the cache
  assign update_valid = serve_update_q & update_pending;
  assign update_error = error_q[update_tag_q];
  assign update_addr = addr_q[port_tag];
  assign update_data = header_q[port_tag];
  assign update = update_valid & update_ready;

  // Step each entry through its tile
  for (genvar entry = 0; entry < TILES_IN_FLIGHT; entry++) begin : g_entry
    logic        collect;
    logic        complete;
    logic        addr_clk;
    logic [39:4] entry_addr_q;

    assign collect = last_valid && (int'(last_tag) == entry) && (state_q[entry] == OPEN);
    assign complete = collect && ((known_q[entry] | last_mask) == 16'hFFFF);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state_q[entry] <= FREE;
        known_q[entry] <= '0;
        writes_left_q[entry] <= '0;
        error_q[entry] <= 1'b0;
      end else begin
        if (tile_start && int'(alloc_tag_q) == entry && state_q[entry] == FREE) begin
          state_q[entry] <= OPEN;
          known_q[entry] <= '0;
        end

        if (collect) begin
          known_q[entry] <= known_q[entry] | last_mask;
        end

        // Count the body writes accepted up to the tile's last word. The
        // count arrives a cycle after that word, so a response in this
        // cycle is taken off here.
        if (complete) begin
          state_q[entry] <= WAIT;
          writes_left_q[entry] <= body_pending - {6'd0, body_b_valid};
        end else if (body_b_valid && writes_left_q[entry] != '0) begin
          writes_left_q[entry] <= writes_left_q[entry] - 7'd1;
        end

        if (issue && int'(issue_tag_q) == entry) begin
          state_q[entry] <= ISSUED;
        end

        if (b_valid && int'(b_tag_q) == entry) begin
          state_q[entry] <= DONE;
          error_q[entry] <= b_error;
        end

        if (update && int'(update_tag_q) == entry) begin
          state_q[entry] <= FREE;
        end
      end
    end

    // Keep the header address
    fbc_clock_gate u_addr_clock_gate (
      .clk(clk),
      .enable(collect | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(addr_clk)
    );

    always_ff @(posedge addr_clk) begin
      entry_addr_q <= last_hdr_addr;
    end

    assign addr_q[entry] = entry_addr_q;

    // Keep each end offset behind its own clock gate, since one last word
    // sets one field, or the four of a raw sub-block
    for (genvar stream = 0; stream < 16; stream++) begin : g_stream
      logic       end_clk;
      logic [4:0] end_q;

      fbc_clock_gate u_end_clock_gate (
        .clk(clk),
        .enable((collect && last_mask[stream]) || !rst_n),
        .test_enable(scan_en),
        .gated_clk(end_clk)
      );

      always_ff @(posedge end_clk) begin
        end_q <= last_end;
      end

      assign header_q[entry][5*stream +: 5] = end_q;
    end

    // Keep the modes, cleared at the tile's first beat
    for (genvar sub = 0; sub < 4; sub++) begin : g_mode
      logic raw_q;

      always_ff @(posedge clk) begin
        if (collect && last_raw && int'(last_stream[3:2]) == sub) begin
          raw_q <= 1'b1;
        end else if (tile_start && int'(alloc_tag_q) == entry) begin
          raw_q <= 1'b0;
        end
      end

      assign header_q[entry][80 + sub] = raw_q;
    end

    assign issued[entry] = state_q[entry] == ISSUED;
    assign issued_key[entry] = entry_addr_q[4 +: MATCH_KEY_WIDTH];
  end

  // Advance the issue, response and update pointers in tile order. They
  // restart with the partition's tags, which is safe because power-down
  // waits until every entry is free.
  always_ff @(posedge clk) begin
    if (!rst_n || !enc_rst_n) begin
      issue_tag_q <= '0;
      b_tag_q <= '0;
      update_tag_q <= '0;
      issue_event_q <= 1'b0;
      issue_event_tag_q <= '0;
      hdr_write_err_q <= 1'b0;
    end else begin
      if (issue) begin
        issue_tag_q <= issue_tag_q + 2'd1;
      end
      if (b_valid) begin
        b_tag_q <= b_tag_q + 2'd1;
      end
      if (update) begin
        update_tag_q <= update_tag_q + 2'd1;
      end
      issue_event_q <= issue;
      issue_event_tag_q <= issue_tag_q;
      hdr_write_err_q <= b_valid & b_error;
    end
  end

  assign issue_event = issue_event_q;
  assign issue_event_key = issued_key[issue_event_tag_q];
  assign hdr_write_err = hdr_write_err_q;

  always_comb begin
    busy = 1'b0;
    for (int entry = 0; entry < TILES_IN_FLIGHT; entry++) begin
      busy = busy | (state_q[entry] != FREE);
    end
  end

endmodule
