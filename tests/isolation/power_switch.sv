// Switched rail around the encode partition
`timescale 1ns/1ps

// Stands in for fbc_enc and holds the real partition, renamed fbc_enc_core.
// While isolation_tb.rail_on is 0 every output and input of the core is
// unknown, and the core is clocked by isolation_tb.scramble_clk, so the
// bench can turn its state to X as the rail drops.
module fbc_enc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic [127:0] pix_data,
  input  logic [15:0]  pix_tile,
  input  logic         tile_hold,
  input  logic [39:10] cfg_body_base,
  input  logic [39:4]  cfg_hdr_base,
  output logic         cd_valid,
  input  logic         cd_ready,
  output logic [39:4]  cd_addr,
  output logic [127:0] cd_data,
  output logic [15:0]  cd_strb,
  output logic [39:4]  cd_hdr_addr,
  output logic [1:0]   cd_tag,
  output logic         cd_last,
  output logic         cd_raw,
  output logic [4:0]   cd_end,
  output logic         idle
);

  wire on = isolation_tb.rail_on;

  // Inputs of the core
  wire         core_clk = on ? clk : isolation_tb.scramble_clk;
  wire         core_rst_n = on ? rst_n : 1'bx;
  wire         core_scan_en = on ? scan_en : 1'bx;
  wire [3:0]   core_scan_in = on ? scan_in : 'x;
  wire         core_pix_valid = on ? pix_valid : 1'bx;
  wire [127:0] core_pix_data = on ? pix_data : 'x;
  wire [15:0]  core_pix_tile = on ? pix_tile : 'x;
  wire         core_tile_hold = on ? tile_hold : 1'bx;
  wire [39:10] core_cfg_body_base = on ? cfg_body_base : 'x;
  wire [39:4]  core_cfg_hdr_base = on ? cfg_hdr_base : 'x;
  wire         core_cd_ready = on ? cd_ready : 1'bx;

  // Outputs of the core
  wire [3:0]   core_scan_out;
  wire         core_pix_ready;
  wire         core_cd_valid;
  wire [39:4]  core_cd_addr;
  wire [127:0] core_cd_data;
  wire [15:0]  core_cd_strb;
  wire [39:4]  core_cd_hdr_addr;
  wire [1:0]   core_cd_tag;
  wire         core_cd_last;
  wire         core_cd_raw;
  wire [4:0]   core_cd_end;
  wire         core_idle;

  fbc_enc_core u_core (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(core_scan_en),
    .scan_in(core_scan_in),
    .scan_out(core_scan_out),
    .pix_valid(core_pix_valid),
    .pix_ready(core_pix_ready),
    .pix_data(core_pix_data),
    .pix_tile(core_pix_tile),
    .tile_hold(core_tile_hold),
    .cfg_body_base(core_cfg_body_base),
    .cfg_hdr_base(core_cfg_hdr_base),
    .cd_valid(core_cd_valid),
    .cd_ready(core_cd_ready),
    .cd_addr(core_cd_addr),
    .cd_data(core_cd_data),
    .cd_strb(core_cd_strb),
    .cd_hdr_addr(core_cd_hdr_addr),
    .cd_tag(core_cd_tag),
    .cd_last(core_cd_last),
    .cd_raw(core_cd_raw),
    .cd_end(core_cd_end),
    .idle(core_idle)
  );

  assign scan_out = on ? core_scan_out : 'x;
  assign pix_ready = on ? core_pix_ready : 1'bx;
  assign cd_valid = on ? core_cd_valid : 1'bx;
  assign cd_addr = on ? core_cd_addr : 'x;
  assign cd_data = on ? core_cd_data : 'x;
  assign cd_strb = on ? core_cd_strb : 'x;
  assign cd_hdr_addr = on ? core_cd_hdr_addr : 'x;
  assign cd_tag = on ? core_cd_tag : 'x;
  assign cd_last = on ? core_cd_last : 1'bx;
  assign cd_raw = on ? core_cd_raw : 1'bx;
  assign cd_end = on ? core_cd_end : 'x;
  assign idle = on ? core_idle : 1'bx;

endmodule
