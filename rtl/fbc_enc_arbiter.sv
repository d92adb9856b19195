// Compressed-data bus arbiter

module fbc_enc_arbiter (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,
  input  logic [fbc_pkg::ENC_LANES-1:0][4:0]        word_valid,
  input  logic [fbc_pkg::ENC_LANES-1:0][4:0]        word_urgent,
  input  logic [fbc_pkg::ENC_LANES-1:0][4:0][127:0] word_data,
  input  logic [fbc_pkg::ENC_LANES-1:0][4:0][5:0]   word_offset,
  input  logic [fbc_pkg::ENC_LANES-1:0][4:0][1:0]   word_tag,
  input  logic [fbc_pkg::ENC_LANES-1:0][4:0][2:0]   word_dwords,
  input  logic [fbc_pkg::ENC_LANES-1:0][4:0]        word_last,
  output logic [fbc_pkg::ENC_LANES-1:0][4:0]        word_grant,
  input  logic [3:0][39:10]                         tile_body,
  input  logic [3:0][39:4]                          tile_hdr,
  output logic                                      cd_valid,
  input  logic                                      cd_ready,
  output logic [39:4]                               cd_addr,
  output logic [127:0]                              cd_data,
  output logic [15:0]                               cd_strb,
  output logic [39:4]                               cd_hdr_addr,
  output logic [1:0]                                cd_tag,
  output logic                                      cd_last,
  output logic                                      cd_raw,
  output logic [4:0]                                cd_end
);

  localparam int LANES = fbc_pkg::ENC_LANES;
  localparam int RAW = 4;

  // Round robin: the first request above the last grant, else the first
  function automatic logic [4:0] pick_next(input logic [4:0] request, input logic [4:0] last);
    logic [4:0] above;
    logic [4:0] masked;
    above = ~((last << 1) - 5'd1);
    masked = request & above;
    if (masked != 5'd0) begin
      return masked & (~masked + 5'd1);
    end
    return request & (~request + 5'd1);
  endfunction

  // Serve words whose channel is about to stop its lane first
  logic [LANES-1:0][4:0] urgent;
  logic [LANES-1:0][4:0] eligible;

  assign urgent = word_valid & word_urgent;
  assign eligible = (urgent != '0) ? urgent : word_valid;

  // Pick a source in every lane, then a lane
  logic [LANES-1:0][4:0] source_last;
  logic [LANES-1:0][4:0] source_pick;
  logic [4:0]            lane_request;
  logic [4:0]            lane_last;
  logic [4:0]            lane_pick;
  logic                  load;
  logic                  any_request;

  for (genvar l = 0; l < LANES; l++) begin : g_lane_pick
    assign source_pick[l] = pick_next(eligible[l], source_last[l]);
    assign lane_request[l] = eligible[l] != 5'd0;
  end

  if (LANES < 5) begin : g_lane_pad
    assign lane_request[4:LANES] = '0;
  end

  assign lane_pick = pick_next(lane_request, lane_last);
  assign any_request = lane_request != 5'd0;
  assign load = ~cd_valid | cd_ready;

  for (genvar l = 0; l < LANES; l++) begin : g_grant
    assign word_grant[l] = (load & lane_pick[l]) ? source_pick[l] : 5'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_last <= 5'd0;
      source_last <= '0;
    end else if (load && any_request) begin
      lane_last <= lane_pick;
      for (int l = 0; l < LANES; l++) begin
        if (lane_pick[l]) begin
          source_last[l] <= source_pick[l];
        end
      end
    end
  end

  // Select the granted word: mask every source by its pick, then OR them
  localparam int SOURCES = 5 * LANES;

  logic [127:0] source_data [SOURCES];
  logic [17:0]  source_fields [SOURCES];
  logic [127:0] data;
  logic [17:0]  fields;
  logic [5:0]   offset;
  logic [1:0]   tag;
  logic [2:0]   dwords;
  logic         last;
  logic         raw;
  logic [4:0]   end_offset;

  // The end offset of a last word is formed per source, beside the
  // round robin rather than after it
  for (genvar l = 0; l < LANES; l++) begin : g_lane_select
    for (genvar s = 0; s < 5; s++) begin : g_source_select
      logic       picked;
      logic [4:0] source_end;
      if (s == RAW) begin : g_raw_end
        assign source_end = word_last[l][s] ? 5'd16 : 5'd0;
      end else begin : g_coded_end
        assign source_end = word_last[l][s] ? {1'b0, word_offset[l][s][1:0], 2'b00} + {2'b00, word_dwords[l][s]} : 5'd0;
      end
      assign picked = lane_pick[l] & source_pick[l][s];
      assign source_data[5 * l + s] = picked ? word_data[l][s] : 128'd0;
      assign source_fields[5 * l + s] = picked ? {word_offset[l][s], word_tag[l][s], word_dwords[l][s],
                                                  word_last[l][s], s == RAW, source_end} : 18'd0;
    end
  end

  always_comb begin
    data = '0;
    fields = '0;
    for (int i = 0; i < SOURCES; i++) begin
      data = data | source_data[i];
      fields = fields | source_fields[i];
    end
  end

  assign {offset, tag, dwords, last, raw, end_offset} = fields;

  // Strobe the used dwords and clear the rest of the word
  logic [3:0]   dword_used;
  logic [15:0]  strobes;
  logic [127:0] masked_data;

  for (genvar i = 0; i < 4; i++) begin : g_dword
    assign dword_used[i] = dwords > 3'(i);
    assign strobes[4 * i +: 4] = {4{dword_used[i]}};
    assign masked_data[32 * i +: 32] = dword_used[i] ? data[32 * i +: 32] : 32'd0;
  end

  // Output register
  logic bus_clk;

  fbc_clock_gate u_bus_gate (
    .clk(clk),
    .enable((load & any_request) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(bus_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cd_valid <= 1'b0;
    end else if (load) begin
      cd_valid <= any_request;
    end
  end

  always_ff @(posedge bus_clk) begin
    if (!rst_n) begin
      cd_addr <= '0;
      cd_data <= '0;
      cd_strb <= '0;
      cd_hdr_addr <= '0;
      cd_tag <= '0;
      cd_last <= 1'b0;
      cd_raw <= 1'b0;
      cd_end <= '0;
    end else begin
      cd_addr <= {tile_body[tag], offset};
      cd_data <= masked_data;
      cd_strb <= strobes;
      cd_hdr_addr <= tile_hdr[tag];
      cd_tag <= tag;
      cd_last <= last;
      cd_raw <= raw;
      cd_end <= end_offset;
    end
  end

endmodule
