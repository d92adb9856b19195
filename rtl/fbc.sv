// Fanning-FBC top level
module fbc
  import fbc_pkg::*;
(
  input  logic         clk,
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,

  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic [127:0] pix_data,
  input  logic [15:0]  pix_tile,

  input  logic         tex0_req_valid,
  output logic         tex0_req_ready,
  input  logic [15:0]  tex0_req_tile,
  input  logic [1:0]   tex0_req_sub,
  output logic         tex0_pix_valid,
  input  logic         tex0_pix_ready,
  output logic [31:0]  tex0_pix_data,

  input  logic         tex1_req_valid,
  output logic         tex1_req_ready,
  input  logic [15:0]  tex1_req_tile,
  input  logic [1:0]   tex1_req_sub,
  output logic         tex1_pix_valid,
  input  logic         tex1_pix_ready,
  output logic [31:0]  tex1_pix_data,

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
  output logic         axi_rready,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         pwr_req,
  output logic         pwr_ack
);

  // Resets
  logic clk_rst_n;
  logic pclk_rst_n;

  fbc_reset_sync u_rst_clk (
    .clk(clk),
    .async_rst_n(rst_n),
    .rst_n(clk_rst_n)
  );

  fbc_reset_sync u_rst_pclk (
    .clk(pclk),
    .async_rst_n(presetn),
    .rst_n(pclk_rst_n)
  );

  // Registers and crossing
  logic         reg_enable;
  logic [39:10] reg_body_base;
  logic [39:4]  reg_hdr_base;
  logic         reg_invalidate_toggle;
  logic         reg_clear_toggle;
  logic         status_enc_busy;
  logic         status_enc_on;
  logic [3:0]   status_errors;
  logic         status_cfg_synced;
  logic         status_invalidate_done;
  logic         status_clear_done;
  logic         cfg_enable;
  logic [39:10] cfg_body_base;
  logic [39:4]  cfg_hdr_base;
  logic         cfg_synced;
  logic         invalidate_start;
  logic         invalidate_done;
  logic         enc_busy;
  logic         enc_on;
  logic [3:0]   error_pulses;

  fbc_apb_regs u_apb (
    .pclk(pclk),
    .rst_n(pclk_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .reg_enable(reg_enable),
    .reg_body_base(reg_body_base),
    .reg_hdr_base(reg_hdr_base),
    .reg_invalidate_toggle(reg_invalidate_toggle),
    .reg_clear_toggle(reg_clear_toggle),
    .status_enc_busy(status_enc_busy),
    .status_enc_on(status_enc_on),
    .status_errors(status_errors),
    .status_cfg_synced(status_cfg_synced),
    .status_invalidate_done(status_invalidate_done),
    .status_clear_done(status_clear_done)
  );

  fbc_cfg_crossing u_cfg (
    .pclk(pclk),
    .pclk_rst_n(pclk_rst_n),
    .reg_enable(reg_enable),
    .reg_body_base(reg_body_base),
    .reg_hdr_base(reg_hdr_base),
    .reg_invalidate_toggle(reg_invalidate_toggle),
    .reg_clear_toggle(reg_clear_toggle),
    .status_enc_busy(status_enc_busy),
    .status_enc_on(status_enc_on),
    .status_errors(status_errors),
    .status_cfg_synced(status_cfg_synced),
    .status_invalidate_done(status_invalidate_done),
    .status_clear_done(status_clear_done),
    .clk(clk),
    .rst_n(clk_rst_n),
    .enc_busy(enc_busy),
    .enc_on(enc_on),
    .error_pulses(error_pulses),
    .invalidate_done(invalidate_done),
    .cfg_enable(cfg_enable),
    .cfg_body_base(cfg_body_base),
    .cfg_hdr_base(cfg_hdr_base),
    .cfg_synced(cfg_synced),
    .invalidate_start(invalidate_start)
  );

  // Encode power control
  logic enc_clk;
  logic enc_rst_n;
  logic clamp_pass;
  logic clamp_open;
  logic drain_pending;
  logic writers_busy;
  logic hdr_busy;
  logic body_busy;
  logic enc_idle;

  assign writers_busy = hdr_busy | body_busy;

  fbc_pwr_ctrl u_pwr (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .pwr_req(pwr_req),
    .pwr_ack(pwr_ack),
    .partition_idle(enc_idle),
    .writers_busy(writers_busy),
    .enc_clk(enc_clk),
    .enc_rst_n(enc_rst_n),
    .clamp_pass(clamp_pass),
    .clamp_open(clamp_open),
    .enc_on(enc_on),
    .drain_pending(drain_pending)
  );

  // Encode partition and its clamps
  logic         tile_hold_q;
  logic         tag_full;
  logic         cd_ready;
  logic         enc_pix_ready;
  logic [3:0]   enc_scan_out;
  logic         enc_cd_valid;
  logic [39:4]  enc_cd_addr;
  logic [127:0] enc_cd_data;
  logic [15:0]  enc_cd_strb;
  logic [39:4]  enc_cd_hdr_addr;
  logic [1:0]   enc_cd_tag;
  logic         enc_cd_last;
  logic         enc_cd_raw;
  logic [4:0]   enc_cd_end;
  logic         enc_idle_raw;
  logic [3:0]   clamped_scan_out;
  logic         cd_valid;
  logic [39:4]  cd_addr;
  logic [127:0] cd_data;
  logic [15:0]  cd_strb;
  logic [39:4]  cd_hdr_addr;
  logic [1:0]   cd_tag;
  logic         cd_last;
  logic         cd_raw;
  logic [4:0]   cd_end;

  fbc_enc u_enc (
    .clk(enc_clk),
    .rst_n(enc_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(enc_scan_out),
    .pix_valid(pix_valid),
    .pix_ready(enc_pix_ready),
    .pix_data(pix_data),
    .pix_tile(pix_tile),
    .tile_hold(tile_hold_q),
    .cfg_body_base(cfg_body_base),
    .cfg_hdr_base(cfg_hdr_base),
    .cd_valid(enc_cd_valid),
    .cd_ready(cd_ready),
    .cd_addr(enc_cd_addr),
    .cd_data(enc_cd_data),
    .cd_strb(enc_cd_strb),
    .cd_hdr_addr(enc_cd_hdr_addr),
    .cd_tag(enc_cd_tag),
    .cd_last(enc_cd_last),
    .cd_raw(enc_cd_raw),
    .cd_end(enc_cd_end),
    .idle(enc_idle_raw)
  );

  localparam int CLAMP_WIDTH = 1 + 4 + 1 + 36 + 128 + 16 + 36 + 2 + 1 + 1 + 5 + 1;

  fbc_iso_clamp #(
    .WIDTH(CLAMP_WIDTH)
  ) u_clamp (
    .pass(clamp_pass),
    .partition_out({enc_pix_ready, enc_scan_out, enc_cd_valid, enc_cd_addr, enc_cd_data, enc_cd_strb,
                    enc_cd_hdr_addr, enc_cd_tag, enc_cd_last, enc_cd_raw, enc_cd_end, enc_idle_raw}),
    .clamped_out({pix_ready, clamped_scan_out, cd_valid, cd_addr, cd_data, cd_strb,
                  cd_hdr_addr, cd_tag, cd_last, cd_raw, cd_end, enc_idle})
  );

  // Hold new tiles until the configuration is in, while disabled or
  // draining, and while the next sequence tag is still in flight
  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      tile_hold_q <= 1'b1;
    end else begin
      tile_hold_q <= ~cfg_synced | ~cfg_enable | drain_pending | tag_full;
    end
  end

  // Body and header writes
  logic         body_wr_valid;
  logic         body_wr_ready;
  logic [39:4]  body_wr_addr;
  logic [127:0] body_wr_data;
  logic [15:0]  body_wr_strb;
  logic         body_b_valid;
  logic         body_b_error;
  logic         body_write_err;
  logic         last_valid;
  logic [1:0]   last_tag;
  logic [3:0]   last_stream;
  logic         last_raw;
  logic [4:0]   last_end;
  logic [39:4]  last_hdr_addr;
  logic [6:0]   body_pending;
  logic         hdr_wr_valid;
  logic         hdr_wr_ready;
  logic [39:4]  hdr_wr_addr;
  logic [HEADER_BITS-1:0] hdr_wr_data;
  logic         hdr_b_valid;
  logic         hdr_b_error;
  logic         hdr_write_err;
  logic [TILES_IN_FLIGHT-1:0]                      write_issued;
  logic [TILES_IN_FLIGHT-1:0][MATCH_KEY_WIDTH-1:0] write_key;
  logic                                            issue_event;
  logic [MATCH_KEY_WIDTH-1:0]                      issue_event_key;
  logic         update_valid;
  logic         update_ready;
  logic         update_error;
  logic [39:4]  update_addr;
  logic [HEADER_BITS-1:0] update_data;

  fbc_body_writer u_body_writer (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .cd_valid(cd_valid),
    .cd_ready(cd_ready),
    .cd_addr(cd_addr),
    .cd_data(cd_data),
    .cd_strb(cd_strb),
    .cd_hdr_addr(cd_hdr_addr),
    .cd_tag(cd_tag),
    .cd_last(cd_last),
    .cd_raw(cd_raw),
    .cd_end(cd_end),
    .wr_valid(body_wr_valid),
    .wr_ready(body_wr_ready),
    .wr_addr(body_wr_addr),
    .wr_data(body_wr_data),
    .wr_strb(body_wr_strb),
    .b_valid(body_b_valid),
    .b_error(body_b_error),
    .body_write_err(body_write_err),
    .last_valid(last_valid),
    .last_tag(last_tag),
    .last_stream(last_stream),
    .last_raw(last_raw),
    .last_end(last_end),
    .last_hdr_addr(last_hdr_addr),
    .pending(body_pending),
    .busy(body_busy)
  );

  fbc_hdr_writer u_hdr_writer (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .enc_rst_n(enc_rst_n),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .tag_full(tag_full),
    .last_valid(last_valid),
    .last_tag(last_tag),
    .last_stream(last_stream),
    .last_raw(last_raw),
    .last_end(last_end),
    .last_hdr_addr(last_hdr_addr),
    .body_pending(body_pending),
    .body_b_valid(body_b_valid),
    .wr_valid(hdr_wr_valid),
    .wr_ready(hdr_wr_ready),
    .wr_addr(hdr_wr_addr),
    .wr_data(hdr_wr_data),
    .b_valid(hdr_b_valid),
    .b_error(hdr_b_error),
    .hdr_write_err(hdr_write_err),
    .issued(write_issued),
    .issued_key(write_key),
    .issue_event(issue_event),
    .issue_event_key(issue_event_key),
    .update_valid(update_valid),
    .update_ready(update_ready),
    .update_error(update_error),
    .update_addr(update_addr),
    .update_data(update_data),
    .busy(hdr_busy)
  );

  // Tile in progress anywhere, for STATUS.ENC_BUSY
  assign enc_busy = (clamp_open & ~enc_idle) | hdr_busy | body_busy;

  // Header cache
  logic              cache_ready;
  logic              fill_err;
  logic [1:0]        lookup_valid;
  logic [1:0]        lookup_ready;
  logic [1:0][39:4]  lookup_addr;
  logic [1:0]        lookup_rsp_valid;
  logic [1:0][HEADER_BITS-1:0] lookup_rsp_data;
  logic              fill_ar_valid;
  logic              fill_ar_ready;
  logic [39:4]       fill_ar_addr;
  logic                   fill_r_capture;
  logic [HEADER_BITS-1:0] fill_r_data;
  logic                   fill_r_valid;
  logic [1:0]             fill_r_resp;

  fbc_hdr_cache u_hdr_cache (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .invalidate_start(invalidate_start),
    .invalidate_done(invalidate_done),
    .ready(cache_ready),
    .fill_error(fill_err),
    .lookup_valid(lookup_valid),
    .lookup_ready(lookup_ready),
    .lookup_addr(lookup_addr),
    .rsp_valid(lookup_rsp_valid),
    .rsp_data(lookup_rsp_data),
    .fill_ar_valid(fill_ar_valid),
    .fill_ar_ready(fill_ar_ready),
    .fill_ar_addr(fill_ar_addr),
    .fill_r_capture(fill_r_capture),
    .fill_r_data(fill_r_data),
    .fill_r_valid(fill_r_valid),
    .fill_r_resp(fill_r_resp),
    .write_issued(write_issued),
    .write_key(write_key),
    .issue_event(issue_event),
    .issue_event_key(issue_event_key),
    .update_valid(update_valid),
    .update_ready(update_ready),
    .update_error(update_error),
    .update_addr(update_addr),
    .update_data(update_data)
  );

  // Texture ports open once the tags are clear and the configuration is in
  logic port_enable_q;

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      port_enable_q <= 1'b0;
    end else begin
      port_enable_q <= cache_ready & cfg_synced & cfg_enable;
    end
  end

  // Decoder lanes
  logic [1:0]        lane_ar_valid;
  logic [1:0]        lane_ar_ready;
  logic [1:0][39:4]  lane_ar_addr;
  logic [1:0][1:0]   lane_ar_len;
  logic [1:0]        lane_r_valid;
  logic [1:0]        lane_r_ready;
  logic [1:0][127:0] lane_r_data;
  logic [1:0][1:0]   lane_r_resp;
  logic [1:0]        lane_r_last;
  logic [1:0]        fetch_error;

  // The lanes' idle outputs have no user at the top
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]        lane_idle;
  /* verilator lint_on UNUSEDSIGNAL */

  fbc_dec_lane u_dec0 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .port_enable(port_enable_q),
    .tex_req_valid(tex0_req_valid),
    .tex_req_ready(tex0_req_ready),
    .tex_req_tile(tex0_req_tile),
    .tex_req_sub(tex0_req_sub),
    .tex_pix_valid(tex0_pix_valid),
    .tex_pix_ready(tex0_pix_ready),
    .tex_pix_data(tex0_pix_data),
    .cfg_body_base(cfg_body_base),
    .cfg_hdr_base(cfg_hdr_base),
    .hdr_req_valid(lookup_valid[0]),
    .hdr_req_ready(lookup_ready[0]),
    .hdr_req_addr(lookup_addr[0]),
    .hdr_rsp_valid(lookup_rsp_valid[0]),
    .hdr_rsp_data({{(128 - HEADER_BITS){1'b0}}, lookup_rsp_data[0]}),
    .ar_valid(lane_ar_valid[0]),
    .ar_ready(lane_ar_ready[0]),
    .ar_addr(lane_ar_addr[0]),
    .ar_len(lane_ar_len[0]),
    .r_valid(lane_r_valid[0]),
    .r_ready(lane_r_ready[0]),
    .r_data(lane_r_data[0]),
    .r_resp(lane_r_resp[0]),
    .r_last(lane_r_last[0]),
    .fetch_error(fetch_error[0]),
    .idle(lane_idle[0])
  );

  fbc_dec_lane u_dec1 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .port_enable(port_enable_q),
    .tex_req_valid(tex1_req_valid),
    .tex_req_ready(tex1_req_ready),
    .tex_req_tile(tex1_req_tile),
    .tex_req_sub(tex1_req_sub),
    .tex_pix_valid(tex1_pix_valid),
    .tex_pix_ready(tex1_pix_ready),
    .tex_pix_data(tex1_pix_data),
    .cfg_body_base(cfg_body_base),
    .cfg_hdr_base(cfg_hdr_base),
    .hdr_req_valid(lookup_valid[1]),
    .hdr_req_ready(lookup_ready[1]),
    .hdr_req_addr(lookup_addr[1]),
    .hdr_rsp_valid(lookup_rsp_valid[1]),
    .hdr_rsp_data({{(128 - HEADER_BITS){1'b0}}, lookup_rsp_data[1]}),
    .ar_valid(lane_ar_valid[1]),
    .ar_ready(lane_ar_ready[1]),
    .ar_addr(lane_ar_addr[1]),
    .ar_len(lane_ar_len[1]),
    .r_valid(lane_r_valid[1]),
    .r_ready(lane_r_ready[1]),
    .r_data(lane_r_data[1]),
    .r_resp(lane_r_resp[1]),
    .r_last(lane_r_last[1]),
    .fetch_error(fetch_error[1]),
    .idle(lane_idle[1])
  );

  // AXI4 master
  fbc_axi_master u_axi (
    .clk(clk),
    .rst_n(clk_rst_n),
    .aresetn(rst_n),
    .scan_en(scan_en),
    .body_wr_valid(body_wr_valid),
    .body_wr_ready(body_wr_ready),
    .body_wr_addr(body_wr_addr),
    .body_wr_data(body_wr_data),
    .body_wr_strb(body_wr_strb),
    .body_b_valid(body_b_valid),
    .body_b_error(body_b_error),
    .hdr_wr_valid(hdr_wr_valid),
    .hdr_wr_ready(hdr_wr_ready),
    .hdr_wr_addr(hdr_wr_addr),
    .hdr_wr_data(hdr_wr_data),
    .hdr_b_valid(hdr_b_valid),
    .hdr_b_error(hdr_b_error),
    .lane_ar_valid(lane_ar_valid),
    .lane_ar_ready(lane_ar_ready),
    .lane_ar_addr(lane_ar_addr),
    .lane_ar_len(lane_ar_len),
    .lane_r_valid(lane_r_valid),
    .lane_r_ready(lane_r_ready),
    .lane_r_data(lane_r_data),
    .lane_r_resp(lane_r_resp),
    .lane_r_last(lane_r_last),
    .fill_ar_valid(fill_ar_valid),
    .fill_ar_ready(fill_ar_ready),
    .fill_ar_addr(fill_ar_addr),
    .fill_r_capture(fill_r_capture),
    .fill_r_data(fill_r_data),
    .fill_r_valid(fill_r_valid),
    .fill_r_resp(fill_r_resp),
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
    .axi_rready(axi_rready)
  );

  // Sticky error sources
  assign error_pulses = {fetch_error[0] | fetch_error[1], fill_err, hdr_write_err, body_write_err};

  // Pass the partition's chains to the scan outputs only in test mode
  // Its chains end on flops without reset, which are unknown from the
  // clamps' opening at power-up until their first load.
  logic [3:0] test_scan_out;

  fbc_iso_clamp #(
    .WIDTH(4)
  ) u_scan_gate (
    .pass(scan_mode),
    .partition_out(clamped_scan_out),
    .clamped_out(test_scan_out)
  );

  // Scan chains 4 to 7 are stitched by the flow, so the RTL leaves them open
  assign scan_out = {4'd0, test_scan_out};

endmodule
