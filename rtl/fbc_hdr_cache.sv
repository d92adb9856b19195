// Header cache
module fbc_hdr_cache
  import fbc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         invalidate_start,
  output logic         invalidate_done,
  output logic         ready,
  output logic         fill_error,

  input  logic [1:0]         lookup_valid,
  output logic [1:0]         lookup_ready,
  input  logic [1:0][39:4]   lookup_addr,
  output logic [1:0]                   rsp_valid,
  output logic [1:0][HEADER_BITS-1:0]  rsp_data,

  output logic         fill_ar_valid,
  input  logic         fill_ar_ready,
  output logic [39:4]  fill_ar_addr,
  input  logic                   fill_r_capture,
  input  logic [HEADER_BITS-1:0] fill_r_data,
  input  logic                   fill_r_valid,
  input  logic [1:0]             fill_r_resp,

  input  logic [TILES_IN_FLIGHT-1:0]                      write_issued,
  input  logic [TILES_IN_FLIGHT-1:0][MATCH_KEY_WIDTH-1:0] write_key,
  input  logic                                            issue_event,
  input  logic [MATCH_KEY_WIDTH-1:0]                      issue_event_key,
  input  logic                   update_valid,
  output logic                   update_ready,
  input  logic                   update_error,
  input  logic [39:4]            update_addr,
  input  logic [HEADER_BITS-1:0] update_data
);

  localparam int TAG_VALID = 28;

  typedef enum logic [2:0] {
    LANE_IDLE,
    LANE_LOOKUP,
    LANE_BLOCKED,
    LANE_FILL_AR,
    LANE_FILL_R,
    LANE_INSTALL,
    LANE_PARKED
  } lane_state_t;

  typedef enum logic [2:0] {
    IDLE,
    ACCESS,
    WAIT,
    CHECK,
    WRITE,
    CLEAR
  } state_t;

  typedef enum logic [1:0] {
    OP_LOOKUP,
    OP_UPDATE,
    OP_INSTALL
  } op_t;

  // Give each lane two request slots, so that a lane's next miss can issue
  // its fill while the fill before it is pending. Responses still go out in
  // request order, because a later slot looks up only behind a pending fill
  // and parks on a hit or a blocked miss until it is the oldest.
  lane_state_t slot_state_q [2][2];
  logic [1:0][1:0]                  no_install_q;
  logic [1:0][1:0][39:4]            slot_addr_q;
  logic [1:0][1:0][HEADER_BITS-1:0] slot_data_q;
  logic [1:0]                       head_q;
  logic [1:0]                       tail_q;
  logic [1:0]                       rsp_valid_q;
  logic [1:0]                       rsp_slot_q;

  state_t      state_q;
  op_t         op_q;
  logic        op_lane_q;
  logic        op_slot_q;
  logic        rr_lane_q;
  logic        clear_pending_q;
  logic        clear_report_q;
  logic        ready_q;
  logic        invalidate_done_q;
  logic        fill_error_q;
  logic [7:0]  clear_index_q;

  logic        tag_ce_q;
  logic        data_ce_q;
  logic        tag_we_q;
  logic        data_we_q;
  logic [7:0]  ram_addr_q;
  logic [31:0] tag_wdata_q;
  logic        data_from_update_q;
  logic        data_lane_q;
  logic        data_slot_q;
  logic [31:0] tag_rdata;
  logic [HEADER_BITS-1:0] header_wdata;
  logic [HEADER_BITS-1:0] header_rdata;

  // Keep only the header fields. The unused top bits of the memory are
  // written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] data_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [3:0]  fill_order_q;
  logic [2:0]  fill_count_q;
  logic [3:0]  fill_order_next;
  logic        fill_lane;
  logic        capture_lane;
  logic        fill_ar_lane;
  logic        fill_issue;
  logic        fill_return;
  logic        fill_ok;
  logic [1:0]  fill_slot;
  logic [1:0]  fill_ar_slot;

  logic        pick_update;
  logic        pick_install;
  logic        install_lane;
  logic [1:0]  install_ready;
  logic [1:0]  install_slot;
  logic        pick_lookup;
  logic        lookup_lane;
  logic [1:0]  lookup_wanted;
  logic [1:0]  lookup_slot;
  logic [1:0][1:0] event_match;
  logic [39:4] op_addr;
  logic [39:4] install_addr;
  logic [7:0]  lookup_index;
  logic        hit;
  logic        write_outstanding;
  logic        update_match;
  logic        update_accept;

  // Tag and header memories, always addressed together
  fbc_sram_256x32 u_tag_ram (
    .clk(clk),
    .scan_en(scan_en),
    .ce(tag_ce_q),
    .we(tag_we_q),
    .addr(ram_addr_q),
    .wdata(tag_wdata_q),
    .rdata(tag_rdata)
  );

  assign header_wdata = data_from_update_q ? update_data : slot_data_q[data_lane_q][data_slot_q];
  assign header_rdata = data_rdata[HEADER_BITS-1:0];

  fbc_sram_256x128 u_data_ram (
    .clk(clk),
    .scan_en(scan_en),
    .ce(data_ce_q),
    .we(data_we_q),
    .addr(ram_addr_q),
    .wdata({{(128 - HEADER_BITS){1'b0}}, header_wdata}),
    .rdata(data_rdata)
  );

  // Compare pending fills with header writes issued to the same address.
  // Only bits 15:4 are compared, because a false match merely skips an
  // install or delays a miss until the next header update.
  for (genvar lane = 0; lane < 2; lane++) begin : g_event
    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      assign event_match[lane][slot] = issue_event && (issue_event_key == slot_addr_q[lane][slot][4 +: MATCH_KEY_WIDTH]);
    end
  end

  // Pick the slot of each lane that may look up, install or fill
  for (genvar lane = 0; lane < 2; lane++) begin : g_pick
    logic       same_addr;
    logic [1:0] wanted;
    logic [1:0] installing;
    logic [1:0] filling;

    assign same_addr = slot_addr_q[lane][0] == slot_addr_q[lane][1];

    // Hold a lookup behind an install of its own address, which will hit,
    // and look ahead only behind a pending fill of another address
    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      assign installing[slot] = slot_state_q[lane][slot] == LANE_INSTALL;
      assign filling[slot] = slot_state_q[lane][slot] == LANE_FILL_R;
      assign wanted[slot] = (slot_state_q[lane][slot] == LANE_LOOKUP)
                          & ((head_q[lane] == 1'(slot)) ? ~(installing[1 - slot] & same_addr)
                                                        : (filling[1 - slot] & ~same_addr));
    end

    assign lookup_wanted[lane] = wanted != '0;
    assign lookup_slot[lane] = wanted[1];

    // With both slots installing, both have answered and the head is the older
    assign install_ready[lane] = installing != '0;
    assign install_slot[lane] = (installing == 2'b11) ? head_q[lane] : installing[1];

    // A lane's fills return in issue order, and the head's went out first
    assign fill_slot[lane] = (filling == 2'b11) ? head_q[lane] : filling[1];
    assign fill_ar_slot[lane] = slot_state_q[lane][1] == LANE_FILL_AR;
  end

  // Pick the next operation: clear, then header update, then install, then lookup
  assign pick_update = update_valid;
  assign install_lane = ~install_ready[0];
  assign pick_install = ~pick_update & (install_ready != '0);
  assign lookup_lane = lookup_wanted[1] & (~lookup_wanted[0] | ~rr_lane_q);
  assign pick_lookup = ~pick_update & ~pick_install & (lookup_wanted != '0);
  assign install_addr = slot_addr_q[install_lane][install_slot[install_lane]];
  assign lookup_index = slot_addr_q[lookup_lane][lookup_slot[lookup_lane]][11:4];

  // Decide a lookup from the tag read two cycles after it was presented
  assign op_addr = slot_addr_q[op_lane_q][op_slot_q];
  assign hit = tag_rdata[TAG_VALID] && (tag_rdata[27:0] == op_addr[39:12]);
  assign update_match = tag_rdata[TAG_VALID] && (tag_rdata[27:0] == update_addr[39:12]);

  always_comb begin
    write_outstanding = 1'b0;
    for (int entry = 0; entry < TILES_IN_FLIGHT; entry++) begin
      write_outstanding = write_outstanding | (write_issued[entry] && (write_key[entry] == op_addr[4 +: MATCH_KEY_WIDTH]));
    end
  end

  // Accept the header update in the cycle its data is written, or at the
  // check when no entry matches, so the writer holds the data until then
  assign update_accept = (state_q == CHECK && op_q == OP_UPDATE && !update_match) || (state_q == WRITE && op_q == OP_UPDATE);
  assign update_ready = update_accept;

  // Track the fills, whose responses return in issue order on one ID
  assign fill_ar_lane = ~((slot_state_q[0][0] == LANE_FILL_AR) | (slot_state_q[0][1] == LANE_FILL_AR));
  assign fill_ar_valid = (slot_state_q[0][0] == LANE_FILL_AR) || (slot_state_q[0][1] == LANE_FILL_AR)
                      || (slot_state_q[1][0] == LANE_FILL_AR) || (slot_state_q[1][1] == LANE_FILL_AR);
  assign fill_ar_addr = slot_addr_q[fill_ar_lane][fill_ar_slot[fill_ar_lane]];
  assign fill_issue = fill_ar_valid & fill_ar_ready;
  assign fill_lane = fill_order_q[0];
  assign capture_lane = fill_return ? fill_order_q[1] : fill_order_q[0];
  assign fill_return = fill_r_valid & (fill_count_q != '0);
  assign fill_ok = fill_r_resp == AXI_RESP_OKAY;

  always_comb begin
    fill_order_next = fill_return ? {1'b0, fill_order_q[3:1]} : fill_order_q;
    if (fill_issue) begin
      fill_order_next[2'(fill_count_q - 3'(fill_return))] = fill_ar_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_order_q <= '0;
      fill_count_q <= '0;
      fill_error_q <= 1'b0;
    end else begin
      fill_order_q <= fill_order_next;
      fill_count_q <= fill_count_q + {2'b0, fill_issue} - {2'b0, fill_return};
      fill_error_q <= fill_return & ~fill_ok;
    end
  end

  // Lane requests and their slots
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic       take;
    logic [1:0] check_here;
    logic [1:0] fill_here;
    logic [1:0] install_here;
    logic [1:0] capture_here;
    logic       answer;
    logic       capture_slot;

    assign take = lookup_valid[lane] & (slot_state_q[lane][tail_q[lane]] == LANE_IDLE);

    // Take fill data for the lane's second pending fill when the first
    // returns in the same cycle
    assign capture_slot = (fill_return && fill_lane == 1'(lane)) ? ~fill_slot[lane] : fill_slot[lane];

    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      logic                   rsp_load;
      logic                   rsp_clk;
      logic [HEADER_BITS-1:0] data_q;

      assign check_here[slot] = (state_q == CHECK) && (op_q == OP_LOOKUP) && (op_lane_q == 1'(lane)) && (op_slot_q == 1'(slot));
      assign fill_here[slot] = fill_return && (fill_lane == 1'(lane)) && (fill_slot[lane] == 1'(slot));
      assign install_here[slot] = (state_q == IDLE) && !clear_pending_q && pick_install && (install_lane == 1'(lane))
                                && (install_slot[lane] == 1'(slot));
      assign capture_here[slot] = fill_r_capture && (capture_lane == 1'(lane)) && (capture_slot == 1'(slot));

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          slot_state_q[lane][slot] <= LANE_IDLE;
          no_install_q[lane][slot] <= 1'b0;
          slot_addr_q[lane][slot] <= '0;
        end else begin
          case (slot_state_q[lane][slot])
            LANE_IDLE: begin
              if (take && tail_q[lane] == 1'(slot)) begin
                slot_state_q[lane][slot] <= LANE_LOOKUP;
                slot_addr_q[lane][slot] <= lookup_addr[lane];
              end
            end

            // A later slot parks on a hit or a blocked miss and looks up
            // again once it is the head
            LANE_LOOKUP: begin
              if (check_here[slot]) begin
                if (hit && head_q[lane] == 1'(slot)) begin
                  slot_state_q[lane][slot] <= LANE_IDLE;
                end else if (hit || (write_outstanding && head_q[lane] != 1'(slot))) begin
                  slot_state_q[lane][slot] <= LANE_PARKED;
                end else if (write_outstanding) begin
                  slot_state_q[lane][slot] <= LANE_BLOCKED;
                end else begin
                  slot_state_q[lane][slot] <= LANE_FILL_AR;
                  no_install_q[lane][slot] <= 1'b0;
                end
              end
            end

            LANE_PARKED: begin
              if (head_q[lane] == 1'(slot)) begin
                slot_state_q[lane][slot] <= LANE_LOOKUP;
              end
            end

            // Retry after any header update, since the one that blocked
            // this lane may be it
            LANE_BLOCKED: begin
              if (update_accept) begin
                slot_state_q[lane][slot] <= LANE_LOOKUP;
              end
            end

            LANE_FILL_AR: begin
              if (fill_issue && fill_ar_lane == 1'(lane) && fill_ar_slot[lane] == 1'(slot)) begin
                slot_state_q[lane][slot] <= LANE_FILL_R;
              end
            end

            LANE_FILL_R: begin
              if (fill_here[slot]) begin
                if (fill_ok && !no_install_q[lane][slot] && !event_match[lane][slot] && !invalidate_start) begin
                  slot_state_q[lane][slot] <= LANE_INSTALL;
                end else begin
                  slot_state_q[lane][slot] <= LANE_IDLE;
                end
              end
            end

            LANE_INSTALL: begin
              if (install_here[slot] || no_install_q[lane][slot] || event_match[lane][slot] || invalidate_start) begin
                slot_state_q[lane][slot] <= LANE_IDLE;
              end
            end

            default: begin
              slot_state_q[lane][slot] <= LANE_IDLE;
            end
          endcase

          // Keep a fill from being installed once a header write to its
          // address has been issued, or an invalidation has been asked for
          if (event_match[lane][slot] || invalidate_start) begin
            no_install_q[lane][slot] <= 1'b1;
          end
        end
      end

      // Hold the response, which is also the data that an install writes.
      // Fill data is taken as it arrives, a cycle before its response code.
      assign rsp_load = (check_here[slot] & hit & (head_q[lane] == 1'(slot))) | capture_here[slot];

      fbc_clock_gate u_rsp_clock_gate (
        .clk(clk),
        .enable(rsp_load | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(rsp_clk)
      );

      always_ff @(posedge rsp_clk) begin
        data_q <= capture_here[slot] ? fill_r_data : header_rdata;
      end

      assign slot_data_q[lane][slot] = data_q;
    end

    // Answer the head, then move the head to the other slot
    assign answer = (check_here[head_q[lane]] & hit) | (fill_here != '0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_q[lane] <= 1'b0;
        tail_q[lane] <= 1'b0;
        rsp_valid_q[lane] <= 1'b0;
        rsp_slot_q[lane] <= 1'b0;
      end else begin
        rsp_valid_q[lane] <= answer;
        rsp_slot_q[lane] <= head_q[lane];
        head_q[lane] <= head_q[lane] ^ answer;
        tail_q[lane] <= tail_q[lane] ^ take;
      end
    end

    assign lookup_ready[lane] = slot_state_q[lane][tail_q[lane]] == LANE_IDLE;
    assign rsp_data[lane] = slot_data_q[lane][rsp_slot_q[lane]];
  end

  // Run one operation at a time on both memories
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= CLEAR;
      op_q <= OP_LOOKUP;
      op_lane_q <= 1'b0;
      op_slot_q <= 1'b0;
      rr_lane_q <= 1'b0;
      clear_pending_q <= 1'b0;
      clear_report_q <= 1'b0;
      clear_index_q <= '0;
      ready_q <= 1'b0;
      invalidate_done_q <= 1'b0;
      tag_ce_q <= 1'b1;
      data_ce_q <= 1'b0;
      tag_we_q <= 1'b1;
      data_we_q <= 1'b0;
      ram_addr_q <= '0;
      tag_wdata_q <= '0;
      data_from_update_q <= 1'b0;
      data_lane_q <= 1'b0;
      data_slot_q <= 1'b0;
    end else begin
      invalidate_done_q <= 1'b0;
      if (invalidate_start) begin
        clear_pending_q <= 1'b1;
        clear_report_q <= 1'b1;
      end

      case (state_q)
        IDLE: begin
          tag_ce_q <= 1'b0;
          data_ce_q <= 1'b0;
          tag_we_q <= 1'b0;
          data_we_q <= 1'b0;
          if (clear_pending_q) begin
            state_q <= CLEAR;
            clear_pending_q <= 1'b0;
            clear_index_q <= '0;
            tag_ce_q <= 1'b1;
            tag_we_q <= 1'b1;
            ram_addr_q <= '0;
            tag_wdata_q <= '0;
          end else if (pick_update) begin
            state_q <= ACCESS;
            op_q <= OP_UPDATE;
            tag_ce_q <= 1'b1;
            tag_we_q <= 1'b0;
            ram_addr_q <= update_addr[11:4];
          end else if (pick_install) begin
            state_q <= ACCESS;
            op_q <= OP_INSTALL;
            op_lane_q <= install_lane;
            op_slot_q <= install_slot[install_lane];
            if (!no_install_q[install_lane][install_slot[install_lane]]
                && !event_match[install_lane][install_slot[install_lane]] && !invalidate_start) begin
              tag_ce_q <= 1'b1;
              data_ce_q <= 1'b1;
              tag_we_q <= 1'b1;
              data_we_q <= 1'b1;
            end
            ram_addr_q <= install_addr[11:4];
            tag_wdata_q <= {3'd0, 1'b1, install_addr[39:12]};
            data_from_update_q <= 1'b0;
            data_lane_q <= install_lane;
            data_slot_q <= install_slot[install_lane];
          end else if (pick_lookup) begin
            state_q <= ACCESS;
            op_q <= OP_LOOKUP;
            op_lane_q <= lookup_lane;
            op_slot_q <= lookup_slot[lookup_lane];
            rr_lane_q <= ~lookup_lane;
            tag_ce_q <= 1'b1;
            data_ce_q <= 1'b1;
            tag_we_q <= 1'b0;
            ram_addr_q <= lookup_index;
          end
        end

        ACCESS: begin
          tag_ce_q <= 1'b0;
          data_ce_q <= 1'b0;
          tag_we_q <= 1'b0;
          data_we_q <= 1'b0;
          if (op_q == OP_INSTALL) begin
            state_q <= IDLE;
          end else begin
            state_q <= WAIT;
          end
        end

        WAIT: begin
          state_q <= CHECK;
        end

        // Update a matching entry: new data on OKAY, invalid tag on an error
        CHECK: begin
          state_q <= IDLE;
          if (op_q == OP_UPDATE && update_match) begin
            state_q <= WRITE;
            tag_ce_q <= update_error;
            data_ce_q <= ~update_error;
            tag_we_q <= update_error;
            data_we_q <= ~update_error;
            tag_wdata_q <= '0;
            data_from_update_q <= 1'b1;
          end
        end

        WRITE: begin
          state_q <= IDLE;
          tag_ce_q <= 1'b0;
          data_ce_q <= 1'b0;
          tag_we_q <= 1'b0;
          data_we_q <= 1'b0;
        end

        CLEAR: begin
          clear_index_q <= clear_index_q + 8'd1;
          ram_addr_q <= clear_index_q + 8'd1;
          if (invalidate_start) begin
            clear_index_q <= '0;
            ram_addr_q <= '0;
            clear_pending_q <= 1'b0;
          end else if (clear_index_q == 8'd255) begin
            state_q <= IDLE;
            tag_ce_q <= 1'b0;
            tag_we_q <= 1'b0;
            ready_q <= 1'b1;
            invalidate_done_q <= clear_report_q;
            clear_report_q <= 1'b0;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign invalidate_done = invalidate_done_q;
  assign ready = ready_q;
  assign fill_error = fill_error_q;
  assign rsp_valid = rsp_valid_q;

endmodule
