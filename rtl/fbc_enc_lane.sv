// Encoder lane

module fbc_enc_lane (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              fill_start,
  input  logic [1:0]        fill_tag,
  input  logic [1:0]        fill_sub,
  input  logic              fill_valid,
  input  logic [4:0]        fill_addr,
  input  logic [63:0]       fill_data,
  input  logic              fill_last,
  output logic              fill_free,
  output logic [4:0]        word_valid,
  output logic [4:0]        word_urgent,
  output logic [4:0][127:0] word_data,
  output logic [4:0][5:0]   word_offset,
  output logic [4:0][1:0]   word_tag,
  output logic [4:0][2:0]   word_dwords,
  output logic [4:0]        word_last,
  input  logic [4:0]        word_grant,
  output logic              idle
);

  localparam int RAW = 4;

  // Bank bookkeeping: busy from the first fill write until the sub-block
  // is coded or its raw words are read out. The fill bank moves on at the
  // sub-block's last write, so the write port does not wait for the
  // start decode.
  logic [1:0] bank_busy;
  logic [1:0] bank_full;
  logic [1:0] bank_raw;
  logic [1:0] bank_tag [2];
  logic [1:0] bank_sub [2];
  logic       fill_bank;
  logic       code_bank;
  logic       write_bank;

  assign fill_free = ~bank_busy[fill_bank];
  assign write_bank = fill_bank;

  // Read sequencer for coding, one word every second step
  logic       step;
  logic       read_active;
  logic       read_bank;
  logic [5:0] read_count;
  logic       read_start;
  logic       code_read;

  assign read_start = (~read_active | (read_count == 6'd63)) & bank_full[code_bank];
  assign code_read = step & read_active & ~read_count[0];

  // Gate the lane's step registers, so step drives clock gates rather than
  // a mux on every bit
  logic step_clk;

  fbc_clock_gate u_step_gate (
    .clk(clk),
    .enable(step | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_bank <= 1'b0;
      read_count <= 6'd0;
      code_bank <= 1'b0;
    end else begin
      if (read_start) begin
        read_active <= 1'b1;
        read_bank <= code_bank;
        read_count <= 6'd0;
        code_bank <= ~code_bank;
      end else if (read_active) begin
        read_active <= read_count != 6'd63;
        read_count <= read_count + 6'd1;
      end
    end
  end

  // Raw sequencer, one word a cycle into the raw word register. A word
  // that lands while the register is still held is dropped and read again,
  // because the wrapper keeps only the latest read.
  logic        raw_active;
  logic        raw_bank;
  logic [5:0]  raw_read_ptr;
  logic [5:0]  raw_expect;
  logic [1:0]  raw_seq_tag;
  logic [1:0]  raw_seq_sub;
  logic        raw_issue;
  logic        raw_land1_valid;
  logic [4:0]  raw_land1_index;
  logic        raw_land2_valid;
  logic [4:0]  raw_land2_index;
  logic        raw_match;
  logic        raw_accept_low;
  logic        raw_accept_high;
  logic        raw_replay;
  logic        raw_start;
  logic        raw_done;
  logic        raw_word_valid;
  logic [63:0] raw_low;
  logic [63:0] raw_high;
  logic [3:0]  raw_word_index;
  logic [1:0]  raw_word_tag;
  logic [1:0]  raw_word_sub;
  logic [63:0] raw_rdata;

  assign raw_start = ~raw_active & (bank_raw != 2'b00);
  assign raw_issue = raw_active & ~raw_read_ptr[5];
  assign raw_match = raw_land2_valid & (raw_land2_index == raw_expect[4:0]) & ~raw_expect[5];
  assign raw_accept_low = raw_match & ~raw_expect[0] & (~raw_word_valid | word_grant[RAW]);
  assign raw_accept_high = raw_match & raw_expect[0];
  assign raw_replay = raw_match & ~raw_expect[0] & raw_word_valid & ~word_grant[RAW];
  assign raw_done = raw_accept_high & (raw_expect[4:0] == 5'd31);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_active <= 1'b0;
      raw_bank <= 1'b0;
      raw_read_ptr <= 6'd0;
      raw_expect <= 6'd0;
      raw_land1_valid <= 1'b0;
      raw_land2_valid <= 1'b0;
    end else begin
      raw_land1_valid <= raw_issue;
      raw_land2_valid <= raw_land1_valid;
      if (raw_start) begin
        raw_active <= 1'b1;
        raw_bank <= bank_raw[1];
        raw_read_ptr <= 6'd0;
        raw_expect <= 6'd0;
      end else begin
        if (raw_done) begin
          raw_active <= 1'b0;
        end
        if (raw_replay) begin
          raw_read_ptr <= raw_expect;
        end else if (raw_issue) begin
          raw_read_ptr <= raw_read_ptr + 6'd1;
        end
        if (raw_accept_low || raw_accept_high) begin
          raw_expect <= raw_expect + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    raw_land1_index <= raw_read_ptr[4:0];
    raw_land2_index <= raw_land1_index;
  end

  always_ff @(posedge clk) begin
    if (raw_start) begin
      raw_seq_tag <= bank_tag[bank_raw[1]];
      raw_seq_sub <= bank_sub[bank_raw[1]];
    end
  end

  // Raw word register
  logic raw_low_clk;
  logic raw_high_clk;

  fbc_clock_gate u_raw_low_gate (
    .clk(clk),
    .enable(raw_accept_low | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(raw_low_clk)
  );

  fbc_clock_gate u_raw_high_gate (
    .clk(clk),
    .enable(raw_accept_high | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(raw_high_clk)
  );

  always_ff @(posedge raw_low_clk) begin
    raw_low <= raw_rdata;
  end

  always_ff @(posedge raw_high_clk) begin
    raw_high <= raw_rdata;
    raw_word_index <= raw_expect[4:1];
    raw_word_tag <= raw_seq_tag;
    raw_word_sub <= raw_seq_sub;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_word_valid <= 1'b0;
    end else if (raw_accept_high) begin
      raw_word_valid <= 1'b1;
    end else if (word_grant[RAW]) begin
      raw_word_valid <= 1'b0;
    end
  end

  // Staging banks
  logic [1:0]  bank_fill;
  logic [1:0]  bank_code;
  logic [1:0]  bank_reread;
  logic [63:0] bank_rdata [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank_port
    assign bank_fill[b] = fill_valid & (write_bank == 1'(b));
    assign bank_code[b] = code_read & (read_bank == 1'(b));
    assign bank_reread[b] = raw_issue & (raw_bank == 1'(b));
  end

  // Pick each bank's address by its role, which comes from registers: a
  // bank that is read for coding or raw words is never filled.
  logic [1:0] bank_coding;
  logic [1:0] bank_rereading;
  logic [4:0] bank_addr [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank_addr
    assign bank_coding[b] = read_active & (read_bank == 1'(b));
    assign bank_rereading[b] = raw_active & (raw_bank == 1'(b));
    assign bank_addr[b] = bank_coding[b] ? read_count[5:1] : (bank_rereading[b] ? raw_read_ptr[4:0] : fill_addr);
  end

  fbc_sram_128x64 u_bank0 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(bank_fill[0] | bank_code[0] | bank_reread[0]),
    .we(bank_fill[0]),
    .addr({2'b00, bank_addr[0]}),
    .wdata(fill_data),
    .rdata(bank_rdata[0])
  );

  fbc_sram_128x64 u_bank1 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(bank_fill[1] | bank_code[1] | bank_reread[1]),
    .we(bank_fill[1]),
    .addr({2'b00, bank_addr[1]}),
    .wdata(fill_data),
    .rdata(bank_rdata[1])
  );

  assign raw_rdata = bank_rdata[raw_bank];

  // Bank state
  logic decide_valid;
  logic decide_raw;
  logic decide_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_busy <= 2'b00;
      bank_full <= 2'b00;
      bank_raw <= 2'b00;
      fill_bank <= 1'b0;
    end else begin
      if (fill_valid && fill_last) begin
        fill_bank <= ~fill_bank;
      end
      for (int b = 0; b < 2; b++) begin
        if (fill_start && fill_bank == 1'(b)) begin
          bank_busy[b] <= 1'b1;
        end else if (decide_valid && !decide_raw && decide_bank == 1'(b)) begin
          bank_busy[b] <= 1'b0;
        end else if (raw_done && raw_bank == 1'(b)) begin
          bank_busy[b] <= 1'b0;
        end
        if (fill_valid && fill_last && write_bank == 1'(b)) begin
          bank_full[b] <= 1'b1;
        end else if (step && read_start && code_bank == 1'(b)) begin
          bank_full[b] <= 1'b0;
        end
        if (decide_valid && decide_raw && decide_bank == 1'(b)) begin
          bank_raw[b] <= 1'b1;
        end else if (raw_start && bank_raw[1] == 1'(b)) begin
          bank_raw[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_start) begin
      bank_tag[fill_bank] <= fill_tag;
      bank_sub[fill_bank] <= fill_sub;
    end
  end

  // Read tokens, two steps ahead of the pixel they bring
  logic       token1_valid;
  logic       token1_bank;
  logic [4:0] token1_word;
  logic       token2_valid;
  logic       token2_bank;
  logic [4:0] token2_word;

  always_ff @(posedge step_clk) begin
    if (!rst_n) begin
      token1_valid <= 1'b0;
      token2_valid <= 1'b0;
    end else begin
      token1_valid <= code_read;
      token2_valid <= token1_valid;
    end
  end

  always_ff @(posedge step_clk) begin
    token1_bank <= read_bank;
    token1_word <= read_count[5:1];
    token2_bank <= token1_bank;
    token2_word <= token1_word;
  end

  // Pixel register, the odd pixel of a word one step after the even one
  logic        pixel_clk;
  logic        pixel_valid;
  logic [5:0]  pixel_index;
  logic [31:0] pixel;
  logic [31:0] pixel_odd;
  logic [63:0] code_rdata;

  assign code_rdata = bank_rdata[token2_bank];

  always_ff @(posedge step_clk) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
    end else begin
      pixel_valid <= token2_valid | (pixel_valid & ~pixel_index[0]);
    end
  end

  fbc_clock_gate u_pixel_gate (
    .clk(clk),
    .enable((step & (token2_valid | (pixel_valid & ~pixel_index[0]))) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    if (token2_valid) begin
      pixel <= code_rdata[31:0];
      pixel_odd <= code_rdata[63:32];
      pixel_index <= {token2_word, 1'b0};
    end else begin
      pixel <= pixel_odd;
      pixel_index <= {pixel_index[5:1], 1'b1};
    end
  end

  // Transform
  logic [7:0] luma;
  logic [8:0] chroma_orange;
  logic [8:0] chroma_green;
  logic [7:0] alpha;

  fbc_ycocg u_ycocg (
    .pixel(pixel),
    .luma(luma),
    .chroma_orange(chroma_orange),
    .chroma_green(chroma_green),
    .alpha(alpha)
  );

  // Sample register. It is reset, and the line buffer shifts during reset,
  // so the buffer holds zeros rather than unknowns before the first row.
  logic       sample_clk;
  logic       sample_valid;
  logic [5:0] sample_index;
  logic [9:0] sample [4];

  always_ff @(posedge step_clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= pixel_valid;
    end
  end

  fbc_clock_gate u_sample_gate (
    .clk(clk),
    .enable((step & pixel_valid) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_index <= pixel_index;
  end

  always_ff @(posedge sample_clk) begin
    if (!rst_n) begin
      sample[0] <= 10'd0;
      sample[1] <= 10'd0;
      sample[2] <= 10'd0;
      sample[3] <= 10'd0;
    end else begin
      sample[0] <= {2'b00, luma};
      sample[1] <= {chroma_orange[8], chroma_orange};
      sample[2] <= {chroma_green[8], chroma_green};
      sample[3] <= {2'b00, alpha};
    end
  end

  // Line buffer: the last nine samples of each channel
  logic       line_clk;
  logic [9:0] line [4][9];

  fbc_clock_gate u_line_gate (
    .clk(clk),
    .enable((step & sample_valid) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(line_clk)
  );

  always_ff @(posedge line_clk) begin
    for (int c = 0; c < 4; c++) begin
      line[c][0] <= sample[c];
      for (int i = 1; i < 9; i++) begin
        line[c][i] <= line[c][i - 1];
      end
    end
  end

  // Predict, take the residual modulo 2^B and fold it
  logic       residual_clk;
  logic       residual_valid;
  logic [5:0] residual_index;
  logic       residual_first;
  logic [7:0] residual_luma;
  logic [8:0] residual_orange;
  logic [8:0] residual_green;
  logic [7:0] residual_alpha;
  logic [8:0] folded [4];

  // Compare and subtract side by side, then pick the residual, so the
  // median never feeds a second comparison or the subtraction.
  for (genvar c = 0; c < 4; c++) begin : g_predict
    localparam int BITS = (c == 1 || c == 2) ? 9 : 8;
    logic signed [9:0] left;
    logic signed [9:0] up;
    logic signed [9:0] corner;
    logic              left_below;
    logic              corner_high;
    logic              corner_low;
    logic [BITS-1:0]   current;
    logic [BITS-1:0]   from_left;
    logic [BITS-1:0]   from_up;
    logic [BITS-1:0]   from_gradient;
    logic [BITS-1:0]   error;

    assign left = line[c][0];
    assign up = line[c][7];
    assign corner = line[c][8];
    assign left_below = left < up;
    assign corner_high = (corner >= left) & (corner >= up);
    assign corner_low = (corner <= left) & (corner <= up);

    // Residuals modulo 2^B against each candidate prediction
    assign current = sample[c][BITS-1:0];
    assign from_left = current - left[BITS-1:0];
    assign from_up = current - up[BITS-1:0];
    assign from_gradient = current - left[BITS-1:0] - up[BITS-1:0] + corner[BITS-1:0];

    always_comb begin
      if (sample_index == 6'd0) begin
        error = current;
      end else if (sample_index[5:3] == 3'd0) begin
        error = from_left;
      end else if (sample_index[2:0] == 3'd0) begin
        error = from_up;
      end else if (corner_high) begin
        error = left_below ? from_left : from_up;
      end else if (corner_low) begin
        error = left_below ? from_up : from_left;
      end else begin
        error = from_gradient;
      end
    end

    // Fold e to 2e for e >= 0 and to -2e-1 below
    assign folded[c] = 9'({error[BITS-2:0], 1'b0} ^ {BITS{error[BITS-1]}});
  end

  always_ff @(posedge step_clk) begin
    if (!rst_n) begin
      residual_valid <= 1'b0;
    end else begin
      residual_valid <= sample_valid;
    end
  end

  fbc_clock_gate u_residual_gate (
    .clk(clk),
    .enable((step & sample_valid) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(residual_clk)
  );

  always_ff @(posedge residual_clk) begin
    residual_index <= sample_index;
    residual_first <= sample_index[2:0] == 3'd0;
    residual_luma <= folded[0][7:0];
    residual_orange <= folded[1];
    residual_green <= folded[2];
    residual_alpha <= folded[3][7:0];
  end

  // Channel control, delayed along with the residuals
  localparam int PACK_DELAY = 11;

  logic                  group_first;
  logic                  group_last;
  logic                  block_last;
  logic                  choose;
  logic [PACK_DELAY:1]   line_valid;
  logic [PACK_DELAY:1]   line_first;
  logic [PACK_DELAY:1]   line_block_last;
  logic                  flush;
  logic                  ending;

  // Decode the group's first sample a stage early, because it selects
  // every cost accumulator
  assign group_first = residual_first;
  assign group_last = residual_index[2:0] == 3'd7;
  assign block_last = residual_index == 6'd63;

  always_ff @(posedge step_clk) begin
    if (!rst_n) begin
      choose <= 1'b0;
      line_valid <= '0;
      flush <= 1'b0;
    end else begin
      choose <= residual_valid & group_last;
      line_valid <= {line_valid[PACK_DELAY-1:1], residual_valid};
      flush <= line_valid[PACK_DELAY] & line_block_last[PACK_DELAY];
    end
  end

  // Keep a second flush flag for the packers' data selects, so the flag
  // that steers the stall and the word closing drives few loads. It has no
  // reset and holds zero from the second reset cycle on.
  logic flush_data;

  always_ff @(posedge step_clk) begin
    line_first <= {line_first[PACK_DELAY-1:1], group_first};
    line_block_last <= {line_block_last[PACK_DELAY-1:1], block_last};
    flush_data <= line_valid[PACK_DELAY] & line_block_last[PACK_DELAY];
  end

  // Ask for the bus ahead of a flush, which cannot pass a waiting word.
  // The hint is registered, since it only steers the arbiter's priority.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ending <= 1'b0;
    end else begin
      ending <= flush | ((line_valid[PACK_DELAY:PACK_DELAY-4] & line_block_last[PACK_DELAY:PACK_DELAY-4]) != 5'd0);
    end
  end

  // Raw decision of the sub-block in the packers, taken at its flush
  logic [3:0] channel_stall;
  logic [3:0] channel_overflow;
  logic [3:0] channel_holding;
  logic       pack_bank;
  logic       raw_seen;
  logic       pack_raw;
  logic [3:0] pack_id;

  assign pack_raw = raw_seen | (channel_overflow != 4'd0);
  assign pack_id = {bank_tag[pack_bank], bank_sub[pack_bank]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_bank <= 1'b0;
      raw_seen <= 1'b0;
      decide_valid <= 1'b0;
      decide_raw <= 1'b0;
      decide_bank <= 1'b0;
    end else if (step && flush) begin
      pack_bank <= ~pack_bank;
      raw_seen <= 1'b0;
      decide_valid <= 1'b1;
      decide_raw <= pack_raw;
      decide_bank <= pack_bank;
    end else begin
      raw_seen <= pack_raw;
      decide_valid <= 1'b0;
    end
  end

  // Hold the packers' words from a raw decision until the last raw word
  // has gone. Those words belong to later sub-blocks, and with the same
  // tile index sent again they would write the raw words' addresses first.
  logic raw_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_hold <= 1'b0;
    end else begin
      raw_hold <= (decide_valid & decide_raw) | (bank_raw != 2'b00) | raw_active | raw_word_valid;
    end
  end

  // Channels
  logic [3:0] channel_valid;
  logic [1:0] channel_index [4];
  logic [3:0] channel_id [4];

  for (genvar c = 0; c < 4; c++) begin : g_channel
    localparam int WIDTH = (c == 1 || c == 2) ? 9 : 8;
    logic [WIDTH-1:0] residual;

    if (c == 0) begin : g_luma
      assign residual = residual_luma;
    end else if (c == 1) begin : g_orange
      assign residual = residual_orange;
    end else if (c == 2) begin : g_green
      assign residual = residual_green;
    end else begin : g_alpha
      assign residual = residual_alpha;
    end

    fbc_enc_channel #(
      .WIDTH(WIDTH)
    ) u_channel (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .step(step),
      .sample_valid(residual_valid),
      .sample_first(group_first),
      .sample_residual(residual),
      .choose(choose),
      .code_valid(line_valid[PACK_DELAY-1]),
      .code_first(line_first[PACK_DELAY-1]),
      .pack_valid(line_valid[PACK_DELAY]),
      .pack_flush(flush),
      .pack_flush_data(flush_data),
      .pack_ending(ending),
      .pack_raw(pack_raw),
      .raw_seen(raw_seen),
      .pack_id(pack_id),
      .decide_valid(decide_valid),
      .decide_raw(decide_raw),
      .stall(channel_stall[c]),
      .overflow(channel_overflow[c]),
      .holding(channel_holding[c]),
      .word_valid(channel_valid[c]),
      .word_urgent(word_urgent[c]),
      .word_data(word_data[c]),
      .word_index(channel_index[c]),
      .word_dwords(word_dwords[c]),
      .word_last(word_last[c]),
      .word_id(channel_id[c]),
      .word_grant(word_grant[c])
    );

    assign word_valid[c] = channel_valid[c] & ~raw_hold;
    assign word_offset[c] = {channel_id[c][1:0], 2'(c), channel_index[c]};
    assign word_tag[c] = channel_id[c][3:2];
  end

  // Raw source
  assign word_valid[RAW] = raw_word_valid;
  assign word_urgent[RAW] = 1'b0;
  assign word_data[RAW] = {raw_high, raw_low};
  assign word_offset[RAW] = {raw_word_sub, raw_word_index};
  assign word_tag[RAW] = raw_word_tag;
  assign word_dwords[RAW] = 3'd4;
  assign word_last[RAW] = raw_word_index == 4'd15;

  // Step the pipeline while it holds work and no packer is blocked. The
  // busy flag is registered, so it lags by a cycle: the pipeline takes one
  // empty step after it drains and starts a cycle after a bank fills.
  logic pipe_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_busy <= 1'b0;
    end else begin
      pipe_busy <= read_active | bank_full[code_bank] | token1_valid | token2_valid | pixel_valid
                 | sample_valid | residual_valid | choose | (line_valid != '0) | flush;
    end
  end

  assign step = pipe_busy & (channel_stall == 4'd0);

  assign idle = (bank_busy == 2'b00) & ~pipe_busy & (channel_holding == 4'd0) & ~raw_word_valid;

endmodule
