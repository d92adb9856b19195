// Header writer
module fbc_hdr_writer
  import fbc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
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
  input  logic [6:0]   body_outstanding,
  input  logic         body_b_valid,

  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [39:4]  wr_addr,
  output logic [127:0] wr_data,

  input  logic         b_valid,
  input  logic         b_error,
  output logic         hdr_write_err,

  output logic [3:0]   issued,
  output logic [TILES_IN_FLIGHT-1:0][39:4] entry_addr,
  output logic         issue_event,
  output logic [39:4]  issue_event_addr,

  output logic         update_valid,
  input  logic         update_ready,
  output logic         update_error,
  output logic [39:4]  update_addr,
  output logic [127:0] update_data,

  output logic         busy
);

  typedef enum logic [2:0] {
    FREE,
    OPEN,
    WAIT,
    ISSUED,
    DONE
  } entry_state_t;

  entry_state_t state_q [TILES_IN_FLIGHT];
  logic [39:4]  addr_q [TILES_IN_FLIGHT];
  logic [79:0]  ends_q [TILES_IN_FLIGHT];
  logic [3:0]   raw_q [TILES_IN_FLIGHT];
  logic [15:0]  known_q [TILES_IN_FLIGHT];
  logic [6:0]   writes_left_q [TILES_IN_FLIGHT];
  logic         error_q [TILES_IN_FLIGHT];

  logic         fire_q;
  logic [5:0]   beat_q;
  logic [1:0]   alloc_tag_q;
  logic [1:0]   issue_tag_q;
  logic [1:0]   b_tag_q;
  logic [1:0]   update_tag_q;
  logic         issue_event_q;
  logic [1:0]   issue_event_tag_q;
  logic         hdr_write_err_q;

  logic         tile_start;
  logic         issue;
  logic         update;
  logic [15:0]  last_mask;
  logic [79:0]  last_ends;
  logic [79:0]  last_ends_mask;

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
  // completes all four of its substreams at an end offset of 16.
  always_comb begin
    last_mask = '0;
    last_ends = '0;
    last_ends_mask = '0;
    for (int stream = 0; stream < 16; stream++) begin
      if (last_raw ? (stream / 4 == int'(last_stream[3:2])) : (stream == int'(last_stream))) begin
        last_mask[stream] = 1'b1;
        last_ends[5*stream +: 5] = last_end;
        last_ends_mask[5*stream +: 5] = 5'h1F;
      end
    end
  end

  // Hand the head tile's header to the AXI4 master
  assign wr_valid = (state_q[issue_tag_q] == WAIT) && (writes_left_q[issue_tag_q] == '0);
  assign wr_addr = addr_q[issue_tag_q];
  assign wr_data = {44'd0, raw_q[issue_tag_q], ends_q[issue_tag_q]};
  assign issue = wr_valid & wr_ready;

  // Offer the answered header to the cache
  assign update_valid = state_q[update_tag_q] == DONE;
  assign update_error = error_q[update_tag_q];
  assign update_addr = addr_q[update_tag_q];
  assign update_data = {44'd0, raw_q[update_tag_q], ends_q[update_tag_q]};
  assign update = update_valid & update_ready;

  // Step each entry through its tile
  for (genvar entry = 0; entry < TILES_IN_FLIGHT; entry++) begin : g_entry
    logic collect;
    logic complete;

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

        // Count the body writes issued up to the tile's last word. The count
        // arrives a cycle after that word, so a response in this cycle is
        // taken off here.
        if (complete) begin
          state_q[entry] <= WAIT;
          writes_left_q[entry] <= body_outstanding - {6'd0, body_b_valid};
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

    // Keep the header address and end offsets as the last words arrive
    always_ff @(posedge clk) begin
      if (collect) begin
        addr_q[entry] <= last_hdr_addr;
        ends_q[entry] <= (ends_q[entry] & ~last_ends_mask) | last_ends;
        if (last_raw) begin
          raw_q[entry][last_stream[3:2]] <= 1'b1;
        end
      end else if (tile_start && int'(alloc_tag_q) == entry) begin
        raw_q[entry] <= '0;
      end
    end

    assign issued[entry] = state_q[entry] == ISSUED;
    assign entry_addr[entry] = addr_q[entry];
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
  assign issue_event_addr = addr_q[issue_event_tag_q];
  assign hdr_write_err = hdr_write_err_q;

  always_comb begin
    busy = 1'b0;
    for (int entry = 0; entry < TILES_IN_FLIGHT; entry++) begin
      busy = busy | (state_q[entry] != FREE);
    end
  end

endmodule
