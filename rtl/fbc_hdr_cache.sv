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
    LANE_INSTALL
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

  lane_state_t lane_state_q [2];
  logic [1:0]        no_install_q;
  logic [1:0][39:4]  lane_addr_q;
  logic [1:0]        rsp_valid_q;
  logic [1:0][HEADER_BITS-1:0] rsp_data_q;

  state_t      state_q;
  op_t         op_q;
  logic        op_lane_q;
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
  logic [31:0] tag_rdata;
  logic [HEADER_BITS-1:0] header_wdata;
  logic [HEADER_BITS-1:0] header_rdata;

  // Keep only the header fields. The unused top bits of the memory are
  // written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] data_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [1:0]  fill_order_q;
  logic [1:0]  fill_count_q;
  logic        fill_lane;
  logic        capture_lane;
  logic        fill_ar_lane;
  logic        fill_issue;
  logic        fill_return;
  logic        fill_ok;

  logic        pick_update;
  logic        pick_install;
  logic        install_lane;
  logic [1:0]  install_ready;
  logic        pick_lookup;
  logic        lookup_lane;
  logic [1:0]  lookup_wanted;
  logic [1:0]  event_match;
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

  assign header_wdata = data_from_update_q ? update_data : rsp_data_q[data_lane_q];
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
    assign event_match[lane] = issue_event && (issue_event_key == lane_addr_q[lane][4 +: MATCH_KEY_WIDTH]);
  end

  // Pick the next operation: clear, then header update, then install, then lookup
  assign install_ready[0] = lane_state_q[0] == LANE_INSTALL;
  assign install_ready[1] = lane_state_q[1] == LANE_INSTALL;
  assign lookup_wanted[0] = lane_state_q[0] == LANE_LOOKUP;
  assign lookup_wanted[1] = lane_state_q[1] == LANE_LOOKUP;
  assign pick_update = update_valid;
  assign install_lane = ~install_ready[0];
  assign pick_install = ~pick_update & (install_ready != '0);
  assign lookup_lane = lookup_wanted[1] & (~lookup_wanted[0] | ~rr_lane_q);
  assign pick_lookup = ~pick_update & ~pick_install & (lookup_wanted != '0);
  assign install_addr = lane_addr_q[install_lane];
  assign lookup_index = lookup_lane ? lane_addr_q[1][11:4] : lane_addr_q[0][11:4];

  // Decide a lookup from the tag read two cycles after it was presented
  assign op_addr = lane_addr_q[op_lane_q];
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
  assign fill_ar_lane = lane_state_q[0] != LANE_FILL_AR;
  assign fill_ar_valid = (lane_state_q[0] == LANE_FILL_AR) || (lane_state_q[1] == LANE_FILL_AR);
  assign fill_ar_addr = lane_addr_q[fill_ar_lane];
  assign fill_issue = fill_ar_valid & fill_ar_ready;
  assign fill_lane = fill_order_q[0];
  assign capture_lane = fill_return ? fill_order_q[1] : fill_order_q[0];
  assign fill_return = fill_r_valid & (fill_count_q != '0);
  assign fill_ok = fill_r_resp == AXI_RESP_OKAY;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_order_q <= '0;
      fill_count_q <= '0;
      fill_error_q <= 1'b0;
    end else begin
      if (fill_return) begin
        fill_order_q[0] <= fill_order_q[1];
      end
      if (fill_issue) begin
        if (fill_count_q == 2'd0 || (fill_count_q == 2'd1 && fill_return)) begin
          fill_order_q[0] <= fill_ar_lane;
        end else begin
          fill_order_q[1] <= fill_ar_lane;
        end
      end
      fill_count_q <= fill_count_q + {1'b0, fill_issue} - {1'b0, fill_return};
      fill_error_q <= fill_return & ~fill_ok;
    end
  end

  // Lane requests and their states
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic take;
    logic check_here;
    logic fill_here;
    logic install_here;
    logic                   capture_here;
    logic                   rsp_load;
    logic                   rsp_clk;
    logic [HEADER_BITS-1:0] lane_rsp_data_q;

    assign take = lookup_valid[lane] & (lane_state_q[lane] == LANE_IDLE);
    assign check_here = (state_q == CHECK) && (op_q == OP_LOOKUP) && (op_lane_q == 1'(lane));
    assign fill_here = fill_return && (fill_lane == 1'(lane));
    assign install_here = (state_q == IDLE) && !clear_pending_q && pick_install && (install_lane == 1'(lane));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_state_q[lane] <= LANE_IDLE;
        no_install_q[lane] <= 1'b0;
        lane_addr_q[lane] <= '0;
        rsp_valid_q[lane] <= 1'b0;
      end else begin
        rsp_valid_q[lane] <= (check_here & hit) | fill_here;

        case (lane_state_q[lane])
          LANE_IDLE: begin
            if (take) begin
              lane_state_q[lane] <= LANE_LOOKUP;
              lane_addr_q[lane] <= lookup_addr[lane];
            end
          end

          LANE_LOOKUP: begin
            if (check_here) begin
              if (hit) begin
                lane_state_q[lane] <= LANE_IDLE;
              end else if (write_outstanding) begin
                lane_state_q[lane] <= LANE_BLOCKED;
              end else begin
                lane_state_q[lane] <= LANE_FILL_AR;
                no_install_q[lane] <= 1'b0;
              end
            end
          end

          // Retry after any header update, since the one that blocked
          // this lane may be it
          LANE_BLOCKED: begin
            if (update_accept) begin
              lane_state_q[lane] <= LANE_LOOKUP;
            end
          end

          LANE_FILL_AR: begin
            if (fill_issue && fill_ar_lane == 1'(lane)) begin
              lane_state_q[lane] <= LANE_FILL_R;
            end
          end

          LANE_FILL_R: begin
            if (fill_here) begin
              if (fill_ok && !no_install_q[lane] && !event_match[lane] && !invalidate_start) begin
                lane_state_q[lane] <= LANE_INSTALL;
              end else begin
                lane_state_q[lane] <= LANE_IDLE;
              end
            end
          end

          LANE_INSTALL: begin
            if (install_here || no_install_q[lane] || event_match[lane] || invalidate_start) begin
              lane_state_q[lane] <= LANE_IDLE;
            end
          end

          default: begin
            lane_state_q[lane] <= LANE_IDLE;
          end
        endcase

        // Keep a fill from being installed once a header write to its
        // address has been issued, or an invalidation has been asked for
        if (event_match[lane] || invalidate_start) begin
          no_install_q[lane] <= 1'b1;
        end
      end
    end

    // Hold the response, which is also the data that an install writes.
    // Fill data is taken as it arrives, a cycle before its response code.
    assign capture_here = fill_r_capture && (capture_lane == 1'(lane));
    assign rsp_load = (check_here & hit) | capture_here;

    fbc_clock_gate u_rsp_clock_gate (
      .clk(clk),
      .enable(rsp_load | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(rsp_clk)
    );

    always_ff @(posedge rsp_clk) begin
      lane_rsp_data_q <= capture_here ? fill_r_data : header_rdata;
    end

    assign rsp_data_q[lane] = lane_rsp_data_q;

    assign lookup_ready[lane] = lane_state_q[lane] == LANE_IDLE;
  end

  // Run one operation at a time on both memories
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= CLEAR;
      op_q <= OP_LOOKUP;
      op_lane_q <= 1'b0;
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
            if (!no_install_q[install_lane] && !event_match[install_lane] && !invalidate_start) begin
              tag_ce_q <= 1'b1;
              data_ce_q <= 1'b1;
              tag_we_q <= 1'b1;
              data_we_q <= 1'b1;
            end
            ram_addr_q <= install_addr[11:4];
            tag_wdata_q <= {3'd0, 1'b1, install_addr[39:12]};
            data_from_update_q <= 1'b0;
            data_lane_q <= install_lane;
          end else if (pick_lookup) begin
            state_q <= ACCESS;
            op_q <= OP_LOOKUP;
            op_lane_q <= lookup_lane;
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
  assign rsp_data = rsp_data_q;

endmodule
