// Encode partition

module fbc_enc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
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

  localparam int LANES = fbc_pkg::ENC_LANES;

  // Chains are stitched after placement
  assign scan_out = 4'd0;

  // Reset pipeline, so the reset tree is driven from inside the partition
  logic [1:0] reset_pipe;
  logic       reset_n;

  always_ff @(posedge clk) begin
    reset_pipe <= {reset_pipe[0], rst_n};
  end

  assign reset_n = reset_pipe[1];

  // Pixel input register, loaded straight from the port
  logic         in_clk;
  logic         in_valid;
  logic         in_ready;
  logic [127:0] in_data;
  logic [15:0]  in_tile;
  logic         take;

  always_ff @(posedge clk) begin
    in_valid <= pix_valid;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= pix_ready;
    end
  end

  fbc_clock_gate u_in_gate (
    .clk(clk),
    .enable(pix_ready | ~reset_n),
    .test_enable(scan_en),
    .gated_clk(in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= pix_data;
    in_tile <= pix_tile;
  end

  assign take = in_valid & in_ready;

  // Beat position in the tile
  logic [5:0] beat;
  logic [1:0] sub;
  logic [2:0] row;
  logic       half;
  logic       sub_start;

  assign sub = {beat[5], beat[1]};
  assign row = beat[4:2];
  assign half = beat[0];
  assign sub_start = take & (row == 3'd0) & ~half;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat <= 6'd0;
    end else if (take) begin
      beat <= beat + 6'd1;
    end
  end

  // Lane of sub-block 0 of the current tile. With four lanes it is always
  // lane 0; with fewer, sub-blocks are dealt to the lanes in turn.
  logic [1:0] tile_lane;
  logic [1:0] next_tile_lane;

  function automatic logic [1:0] lane_after(input logic [1:0] base, input logic [2:0] count);
    return 2'((int'(base) + int'(count)) % LANES);
  endfunction

  if (4 % LANES == 0) begin : g_fixed_lanes
    assign tile_lane = 2'd0;
  end else begin : g_dealt_lanes
    logic [1:0] tile_lane_q;
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        tile_lane_q <= 2'd0;
      end else if (take && beat == 6'd63) begin
        tile_lane_q <= lane_after(tile_lane_q, 3'd4);
      end
    end
    assign tile_lane = tile_lane_q;
  end

  assign next_tile_lane = lane_after(tile_lane, 3'd4);

  // Lane ready for the next beat and for the one after it
  logic [3:0] fill_free;
  logic [5:0] next_beat;
  logic [1:0] next_base;
  logic [5:0] after_beat;
  logic [1:0] after_base;
  logic       next_ok;
  logic       after_ok;

  function automatic logic beat_ok(input logic [5:0] index, input logic [1:0] base, input logic [3:0] free,
                                   input logic hold);
    logic [1:0] lane;
    logic       starts_sub;
    lane = lane_after(base, {1'b0, index[5], index[1]});
    starts_sub = (index[4:2] == 3'd0) & ~index[0];
    return ~(starts_sub & ~free[lane]) & ~((index == 6'd0) & hold);
  endfunction

  assign next_beat = beat + {5'd0, take};
  assign next_base = (take && beat == 6'd63) ? next_tile_lane : tile_lane;
  assign after_beat = next_beat + 6'd1;
  assign after_base = (next_beat == 6'd63) ? lane_after(next_base, 3'd4) : next_base;
  assign next_ok = beat_ok(next_beat, next_base, fill_free, tile_hold);
  assign after_ok = beat_ok(after_beat, after_base, fill_free, tile_hold);

  // The beat offered while pix_ready is 1 may or may not be taken, so
  // pix_ready stays 1 only if both the next beat and the one after fit.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pix_ready <= 1'b0;
    end else begin
      pix_ready <= next_ok & (~pix_ready | after_ok);
    end
  end

  // Tile capture at the first beat
  logic       tile_start;
  logic [1:0] tile_tag;
  logic [1:0] beat_tag;
  logic [3:0][39:10] tile_body;
  logic [3:0][39:4]  tile_hdr;
  logic [39:10] body_sum;
  logic [39:4]  hdr_sum;

  // Register the configuration before the address adders, because it
  // arrives late from the top. It only changes between tiles.
  logic [39:10] body_base;
  logic [39:4]  hdr_base;

  always_ff @(posedge clk) begin
    body_base <= cfg_body_base;
    hdr_base <= cfg_hdr_base;
  end

  assign tile_start = take & (beat == 6'd0);
  assign beat_tag = (beat == 6'd0) ? tile_tag + 2'd1 : tile_tag;
  assign body_sum = body_base + {14'd0, in_tile};
  assign hdr_sum = hdr_base + {20'd0, in_tile};

  // Start at the last tag so the first tile after reset gets tag 0
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_tag <= 2'd3;
    end else if (tile_start) begin
      tile_tag <= beat_tag;
    end
  end

  for (genvar t = 0; t < 4; t++) begin : g_tile
    logic tile_clk;
    fbc_clock_gate u_tile_gate (
      .clk(clk),
      .enable((tile_start & (beat_tag == 2'(t))) | ~reset_n),
      .test_enable(scan_en),
      .gated_clk(tile_clk)
    );
    logic [39:10] body;
    logic [39:4]  hdr;
    always_ff @(posedge tile_clk) begin
      body <= body_sum;
      hdr <= hdr_sum;
    end
    assign tile_body[t] = body;
    assign tile_hdr[t] = hdr;
  end

  // Steer beats and write the staging banks. The low half of a beat is
  // written as it arrives and the high half waits in a two-entry buffer.
  logic [1:0] beat_lane;
  logic [LANES-1:0] buffer_busy;
  logic [LANES-1:0] lane_idle;

  logic [LANES-1:0][4:0]        word_valid;
  logic [LANES-1:0][4:0]        word_urgent;
  logic [LANES-1:0][4:0][127:0] word_data;
  logic [LANES-1:0][4:0][5:0]   word_offset;
  logic [LANES-1:0][4:0][1:0]   word_tag;
  logic [LANES-1:0][4:0][2:0]   word_dwords;
  logic [LANES-1:0][4:0]        word_last;
  logic [LANES-1:0][4:0]        word_grant;

  assign beat_lane = lane_after(tile_lane, {1'b0, sub});

  for (genvar l = 0; l < 4; l++) begin : g_free_pad
    if (l >= LANES) begin : g_absent
      assign fill_free[l] = 1'b0;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic        hit;
    logic [1:0]  count;
    logic        head_clk;
    logic        second_clk;
    logic [63:0] head_data;
    logic [3:0]  head_place;
    logic [63:0] second_data;
    logic [3:0]  second_place;
    logic        pop;
    logic        fill_valid;
    logic [4:0]  fill_addr;
    logic [63:0] fill_data;
    logic        fill_last;

    assign hit = take & (beat_lane == 2'(l));
    assign pop = ~hit & (count != 2'd0);

    // Queue the high half
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        count <= 2'd0;
      end else if (hit) begin
        count <= count + 2'd1;
      end else if (pop) begin
        count <= count - 2'd1;
      end
    end

    fbc_clock_gate u_head_gate (
      .clk(clk),
      .enable((hit & (count == 2'd0)) | (pop & (count == 2'd2)) | ~reset_n),
      .test_enable(scan_en),
      .gated_clk(head_clk)
    );

    fbc_clock_gate u_second_gate (
      .clk(clk),
      .enable((hit & (count == 2'd1)) | ~reset_n),
      .test_enable(scan_en),
      .gated_clk(second_clk)
    );

    always_ff @(posedge head_clk) begin
      if (hit) begin
        head_data <= in_data[127:64];
        head_place <= {row, half};
      end else begin
        head_data <= second_data;
        head_place <= second_place;
      end
    end

    always_ff @(posedge second_clk) begin
      second_data <= in_data[127:64];
      second_place <= {row, half};
    end

    // Write the arriving low half, else the oldest high half
    assign fill_valid = hit | pop;
    assign fill_addr = hit ? {row, half, 1'b0} : {head_place, 1'b1};
    assign fill_data = hit ? in_data[63:0] : head_data;
    assign fill_last = ~hit & (head_place == 4'hF);
    assign buffer_busy[l] = count != 2'd0;

    fbc_enc_lane u_lane (
      .clk(clk),
      .rst_n(reset_n),
      .scan_en(scan_en),
      .fill_start(hit & sub_start),
      .fill_tag(beat_tag),
      .fill_sub(sub),
      .fill_valid(fill_valid),
      .fill_addr(fill_addr),
      .fill_data(fill_data),
      .fill_last(fill_last),
      .fill_free(fill_free[l]),
      .word_valid(word_valid[l]),
      .word_urgent(word_urgent[l]),
      .word_data(word_data[l]),
      .word_offset(word_offset[l]),
      .word_tag(word_tag[l]),
      .word_dwords(word_dwords[l]),
      .word_last(word_last[l]),
      .word_grant(word_grant[l]),
      .idle(lane_idle[l])
    );
  end

  // Compressed-data bus
  fbc_enc_arbiter u_arbiter (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .word_valid(word_valid),
    .word_urgent(word_urgent),
    .word_data(word_data),
    .word_offset(word_offset),
    .word_tag(word_tag),
    .word_dwords(word_dwords),
    .word_last(word_last),
    .word_grant(word_grant),
    .tile_body(tile_body),
    .tile_hdr(tile_hdr),
    .cd_valid(cd_valid),
    .cd_ready(cd_ready),
    .cd_addr(cd_addr),
    .cd_data(cd_data),
    .cd_strb(cd_strb),
    .cd_hdr_addr(cd_hdr_addr),
    .cd_tag(cd_tag),
    .cd_last(cd_last),
    .cd_raw(cd_raw),
    .cd_end(cd_end)
  );

  // Idle once no beat, tile, sub-block or word is held
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle <= 1'b1;
    end else begin
      idle <= ~take & (beat == 6'd0) & (buffer_busy == '0) & (&lane_idle) & ~cd_valid;
    end
  end

endmodule
