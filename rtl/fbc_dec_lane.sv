// Decoder lane
module fbc_dec_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         port_enable,

  input  logic         tex_req_valid,
  output logic         tex_req_ready,
  input  logic [15:0]  tex_req_tile,
  input  logic [1:0]   tex_req_sub,
  output logic         tex_pix_valid,
  input  logic         tex_pix_ready,
  output logic [31:0]  tex_pix_data,

  input  logic [39:10] cfg_body_base,
  input  logic [39:4]  cfg_hdr_base,

  output logic         hdr_req_valid,
  input  logic         hdr_req_ready,
  output logic [39:4]  hdr_req_addr,
  input  logic         hdr_rsp_valid,
  input  logic [127:0] hdr_rsp_data,

  output logic         ar_valid,
  input  logic         ar_ready,
  output logic [39:4]  ar_addr,
  output logic [1:0]   ar_len,
  input  logic         r_valid,
  output logic         r_ready,
  input  logic [127:0] r_data,
  // EXOKAY is not an error, so only bit 1 of the response is read
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]   r_resp,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         r_last,

  output logic         fetch_error,
  output logic         idle
);

  localparam int SLOTS = 8;

  // Take a request into the intake register with the bases of this cycle
  logic         accept;
  logic         taken;
  logic [15:0]  taken_tile;
  logic [1:0]   taken_sub;
  logic [39:4]  taken_hdr_base;
  logic [39:10] taken_body_base;
  logic         intake_clk;

  assign accept = tex_req_valid & tex_req_ready;

  fbc_clock_gate u_intake_gate (
    .clk(clk),
    .enable(accept | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(intake_clk)
  );

  always_ff @(posedge intake_clk) begin
    taken_tile <= tex_req_tile;
    taken_sub <= tex_req_sub;
    taken_hdr_base <= cfg_hdr_base;
    taken_body_base <= cfg_body_base;
  end

  // Add the bases once, a cycle ahead of allocation, so that no adder drives
  // the eight slot registers
  logic         staged;
  logic [1:0]   staged_sub;
  logic [35:0]  staged_hdr_addr;
  logic [29:0]  staged_body_addr;
  logic         stage_clk;

  fbc_clock_gate u_stage_gate (
    .clk(clk),
    .enable(taken | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    staged_sub <= taken_sub;
    staged_hdr_addr <= taken_hdr_base + 36'(taken_tile);
    staged_body_addr <= taken_body_base + 30'(taken_tile);
  end

  // Slot store: addresses at allocation, end offsets and mode at the header
  logic [SLOTS-1:0][35:0]     slot_hdr_addr;
  logic [SLOTS-1:0][29:0]     slot_body_addr;
  logic [SLOTS-1:0][1:0]      slot_sub;
  logic [SLOTS-1:0][3:0][4:0] slot_end;
  logic [SLOTS-1:0]           slot_raw;

  logic [2:0] alloc_ptr;
  logic [3:0] occupancy;
  logic [2:0] hreq_ptr;
  logic [3:0] hreq_count;
  logic [2:0] hrsp_ptr;
  logic       retire;

  // Pull this slot's fields out of the header, taking offsets above 16 as 16
  logic [1:0]      rsp_sub;
  logic [3:0][4:0] rsp_end;
  logic            rsp_raw;

  assign rsp_sub = slot_sub[hrsp_ptr];
  assign rsp_raw = hdr_rsp_data[80 + int'(rsp_sub)];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      rsp_end[c] = hdr_rsp_data[5 * (4 * int'(rsp_sub) + c) +: 5];
      if (rsp_raw || rsp_end[c] > 5'd16) begin
        rsp_end[c] = 5'd16;
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic            alloc_clk;
    logic            header_clk;
    logic            alloc_here;
    logic            header_here;
    logic [35:0]     hdr_addr;
    logic [29:0]     body_addr;
    logic [1:0]      sub;
    logic [3:0][4:0] ends;
    logic            raw;

    assign alloc_here = staged & (alloc_ptr == 3'(s));
    assign header_here = hdr_rsp_valid & (hrsp_ptr == 3'(s));

    fbc_clock_gate u_alloc_gate (
      .clk(clk),
      .enable(alloc_here | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(alloc_clk)
    );

    fbc_clock_gate u_header_gate (
      .clk(clk),
      .enable(header_here | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(header_clk)
    );

    always_ff @(posedge alloc_clk) begin
      hdr_addr <= staged_hdr_addr;
      body_addr <= staged_body_addr;
      sub <= staged_sub;
    end

    always_ff @(posedge header_clk) begin
      ends <= rsp_end;
      raw <= rsp_raw;
    end

    assign slot_hdr_addr[s] = hdr_addr;
    assign slot_body_addr[s] = body_addr;
    assign slot_sub[s] = sub;
    assign slot_end[s] = ends;
    assign slot_raw[s] = raw;
  end

  // Allocate slots in order and keep the port ready while one is free, counting
  // the request offered now as taken so that ready can come from a register
  logic [3:0] held;

  assign held = occupancy + 4'(taken) + 4'(staged);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
      staged <= 1'b0;
      tex_req_ready <= 1'b0;
      alloc_ptr <= '0;
      occupancy <= '0;
    end else begin
      taken <= accept;
      staged <= taken;
      tex_req_ready <= port_enable & ((held + 4'(tex_req_ready) - 4'(retire)) < 4'(SLOTS));
      alloc_ptr <= alloc_ptr + 3'(staged);
      occupancy <= occupancy + 4'(staged) - 4'(retire);
    end
  end

  // Look the headers up in order
  logic hreq_issue;

  assign hreq_issue = (hreq_count != 4'd0) & (~hdr_req_valid | hdr_req_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_req_valid <= 1'b0;
      hreq_ptr <= '0;
      hreq_count <= '0;
      hrsp_ptr <= '0;
    end else begin
      if (hreq_issue) begin
        hdr_req_valid <= 1'b1;
      end else if (hdr_req_ready) begin
        hdr_req_valid <= 1'b0;
      end
      hreq_ptr <= hreq_ptr + 3'(hreq_issue);
      hreq_count <= hreq_count + 4'(staged) - 4'(hreq_issue);
      hrsp_ptr <= hrsp_ptr + 3'(hdr_rsp_valid);
    end
  end

  logic hreq_clk;

  fbc_clock_gate u_hreq_gate (
    .clk(clk),
    .enable(hreq_issue | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(hreq_clk)
  );

  always_ff @(posedge hreq_clk) begin
    if (!rst_n) begin
      hdr_req_addr <= '0;
    end else begin
      hdr_req_addr <= slot_hdr_addr[hreq_ptr];
    end
  end

  // Walk the substreams of each headed slot and issue one burst per used substream
  logic [2:0]      ar_ptr;
  logic [1:0]      ar_sub;
  logic [3:0]      ar_count;
  logic [3:0][4:0] ar_ends;
  logic [4:0]      ar_end;
  logic            ar_active;
  logic            ar_issue;
  logic            ar_step;

  assign ar_ends = slot_end[ar_ptr];
  assign ar_end = ar_ends[ar_sub];
  assign ar_active = ar_count != 4'd0;
  assign ar_issue = ar_active & (ar_end != 5'd0) & (~ar_valid | ar_ready);
  assign ar_step = ar_issue | (ar_active & (ar_end == 5'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid <= 1'b0;
      ar_ptr <= '0;
      ar_sub <= '0;
      ar_count <= '0;
    end else begin
      if (ar_issue) begin
        ar_valid <= 1'b1;
      end else if (ar_ready) begin
        ar_valid <= 1'b0;
      end
      ar_sub <= ar_sub + 2'(ar_step);
      ar_ptr <= ar_ptr + 3'(ar_step & (ar_sub == 2'd3));
      ar_count <= ar_count + 4'(hdr_rsp_valid) - 4'(ar_step & (ar_sub == 2'd3));
    end
  end

  logic ar_clk;

  fbc_clock_gate u_ar_gate (
    .clk(clk),
    .enable(ar_issue | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    if (!rst_n) begin
      ar_addr <= '0;
      ar_len <= '0;
    end else begin
      ar_addr <= {slot_body_addr[ar_ptr], slot_sub[ar_ptr], ar_sub, 2'b00};
      ar_len <= 2'((ar_end - 5'd1) >> 2);
    end
  end

  // Walk the same substreams for the returning data, two buffer words a beat
  logic [2:0]      w_ptr;
  logic [1:0]      w_sub;
  logic [1:0]      w_beat;
  logic            w_half;
  logic [3:0]      w_count;
  logic [3:0][4:0] w_ends;
  logic [4:0]      w_end;
  logic            w_active;
  logic            w_skip;
  logic            write_go;
  logic            read_go;
  logic            w_step;

  assign w_ends = slot_end[w_ptr];
  assign w_end = w_ends[w_sub];
  assign w_active = w_count != 4'd0;
  assign w_skip = w_active & (w_end == 5'd0);
  assign write_go = w_active & (w_end != 5'd0) & r_valid & ~read_go;
  assign r_ready = write_go & w_half;
  assign w_step = w_skip | (r_ready & r_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_ptr <= '0;
      w_sub <= '0;
      w_beat <= '0;
      w_half <= 1'b0;
      w_count <= '0;
      fetch_error <= 1'b0;
    end else begin
      if (write_go) begin
        w_half <= ~w_half;
      end
      if (w_step) begin
        w_beat <= '0;
      end else if (r_ready) begin
        w_beat <= w_beat + 2'd1;
      end
      w_sub <= w_sub + 2'(w_step);
      w_ptr <= w_ptr + 3'(w_step & (w_sub == 2'd3));
      w_count <= w_count + 4'(hdr_rsp_valid) - 4'(w_step & (w_sub == 2'd3));
      fetch_error <= r_valid & r_ready & r_resp[1];
    end
  end

  // Decode pointer and the requests either side of it
  logic [2:0]      dec_ptr;
  logic [2:0]      dec_next;
  logic [3:0]      dec_count;
  logic            head_known;
  logic            head_raw;
  logic [3:0][4:0] head_ends;
  logic            next_known;
  logic            next_raw;
  logic [3:0][4:0] next_ends;
  logic            head_complete;
  logic            advance_head;

  assign dec_next = dec_ptr + 3'd1;

  // Register what the channels see of the head and the request after it. A header that
  // arrives now shows a cycle later, and the request after a new head a cycle later still.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_known <= 1'b0;
      next_known <= 1'b0;
    end else begin
      head_known <= (dec_count - 4'(advance_head)) != 4'd0;
      next_known <= ~advance_head & (dec_count > 4'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (advance_head) begin
      head_raw <= slot_raw[dec_next];
      head_ends <= slot_end[dec_next];
    end else begin
      head_raw <= slot_raw[dec_ptr];
      head_ends <= slot_end[dec_ptr];
    end
    next_raw <= slot_raw[dec_next];
    next_ends <= slot_end[dec_next];
  end

  assign head_complete = ~w_active | (w_ptr != dec_ptr);

  // Report whether a word of the head or of the request after it is in the buffer
  logic [2:0] walker_lead;
  logic [2:0] walker_words;

  assign walker_lead = w_ptr - dec_ptr;
  assign walker_words = {w_beat, w_half};

  function automatic logic word_written(input logic active, input logic [2:0] lead, input logic [1:0] walker_sub,
                                        input logic [2:0] walker_word, input logic is_next, input logic [1:0] sub,
                                        input logic [2:0] word);
    logic at_walker;
    at_walker = lead == 3'(is_next);
    word_written = ~active
                 | (lead > 3'(is_next))
                 | (at_walker & ((sub < walker_sub) | ((sub == walker_sub) & (word < walker_word))));
  endfunction

  // Raw reader, which may run on into the next request
  logic       raw_next;
  logic [5:0] raw_word;
  logic [2:0] raw_slot;
  logic       raw_target;
  logic       raw_request;
  logic       raw_grant;
  logic [1:0] raw_held;
  logic       raw_room;
  logic       raw_pop;
  logic       raw_push;
  logic [1:0] raw_flight;

  assign raw_slot = raw_next ? dec_next : dec_ptr;
  assign raw_target = raw_next ? (next_known & next_raw) : (head_known & head_raw);
  assign raw_room = (3'(raw_held) + 3'(raw_flight)) <= (3'd1 + 3'(raw_pop));
  assign raw_request = raw_target & ~raw_word[5] & raw_room & word_written(w_active, walker_lead, w_sub, walker_words, raw_next, raw_word[4:3], raw_word[2:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_next <= 1'b0;
      raw_word <= '0;
    end else if (advance_head) begin
      raw_next <= 1'b0;
      if (raw_next) begin
        raw_word <= raw_word + 6'(raw_grant);
      end else begin
        raw_word <= '0;
      end
    end else if (!raw_next && head_known && (!head_raw || raw_word[5])) begin
      raw_next <= 1'b1;
      raw_word <= '0;
    end else if (raw_grant) begin
      raw_word <= raw_word + 6'd1;
    end
  end

  // Channel decoders
  logic [3:0]       ch_ready;
  logic [3:0]       ch_request;
  logic [3:0][2:0]  ch_slot;
  logic [3:0][2:0]  ch_word;
  logic [3:0]       ch_urgent;
  logic [3:0]       ch_grant;
  logic [3:0]       ch_fill;
  logic [3:0][7:0]  raw_bytes;
  logic [63:0]      buffer_rdata;
  logic             decode;
  logic             first;
  logic             last;
  logic             raw_fire;
  logic [5:0]       pixel_index;
  logic             recon;
  logic             s1_valid;
  logic             s1_raw;
  logic             s1_origin;
  logic             s1_top;
  logic             s1_left;
  logic [7:0]       sample_y;
  logic [8:0]       sample_co;
  logic [8:0]       sample_cg;
  logic [7:0]       sample_a;

  for (genvar c = 0; c < 4; c++) begin : g_channel
    localparam int WIDTH = (c == 1 || c == 2) ? 9 : 8;
    logic [WIDTH-1:0] sample;

    fbc_dec_channel #(
      .WIDTH(WIDTH)
    ) u_channel (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .cur_known(head_known),
      .cur_raw(head_raw),
      .cur_end(head_ends[c]),
      .cur_slot(dec_ptr),
      .next_known(next_known),
      .next_raw(next_raw),
      .next_end(next_ends[c]),
      .next_slot(dec_next),
      .advance_head(advance_head),
      .decode(decode),
      .first(first),
      .ready(ch_ready[c]),
      .fetch_request(ch_request[c]),
      .fetch_slot(ch_slot[c]),
      .fetch_word(ch_word[c]),
      .fetch_urgent(ch_urgent[c]),
      .fetch_grant(ch_grant[c]),
      .fill_valid(ch_fill[c]),
      .fill_data(buffer_rdata),
      .load_raw(raw_fire),
      .raw_byte(raw_bytes[c]),
      .recon(recon),
      .recon_origin(s1_origin),
      .recon_top(s1_top),
      .recon_left(s1_left),
      .sample(sample)
    );

    if (c == 0) begin : g_y
      assign sample_y = sample;
    end else if (c == 1) begin : g_co
      assign sample_co = sample;
    end else if (c == 2) begin : g_cg
      assign sample_cg = sample;
    end else begin : g_a
      assign sample_a = sample;
    end
  end

  // Grant the buffer port: raw reads, then channel prefetches in turn, then R data
  // A raw read ahead into the next request yields to the channels. Its words are not
  // needed before the head ends, while dense substreams take a word from each channel
  // every few cycles at the start of a sub-block. Among the channels, a word that is
  // next in line under the window goes first, because the first codes of a stream can
  // reach it within two samples while any other word has a whole word of slack. Such
  // words go to Co and Cg first, which need their second word at sample 2 after a
  // first escape and a 5-bit code, where Y and A need an 8-bit code.
  localparam logic [7:0] URGENT_ORDER = {2'd3, 2'd0, 2'd2, 2'd1};
  logic [3:0] ch_eligible;
  logic [1:0] rotate;
  logic [7:0] read_addr;
  logic [7:0] write_addr;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      ch_eligible[c] = ch_request[c] & word_written(w_active, walker_lead, w_sub, walker_words, ch_slot[c] != dec_ptr, 2'(c), ch_word[c]);
    end
  end

  always_comb begin
    logic found;
    raw_grant = raw_request & ~(raw_next & (|ch_eligible));
    found = raw_grant;
    ch_grant = '0;
    for (int i = 0; i < 4; i++) begin
      logic [1:0] c;
      c = URGENT_ORDER[2 * i +: 2];
      if (!found && ch_eligible[c] && ch_urgent[c]) begin
        ch_grant[c] = 1'b1;
        found = 1'b1;
      end
    end
    for (int i = 0; i < 4; i++) begin
      logic [1:0] c;
      c = rotate + 2'(i);
      if (!found && ch_eligible[c]) begin
        ch_grant[c] = 1'b1;
        found = 1'b1;
      end
    end
    read_go = raw_grant | (|ch_eligible);
  end

  always_comb begin
    read_addr = {raw_slot, raw_word[4:0]};
    for (int c = 0; c < 4; c++) begin
      if (ch_grant[c]) begin
        read_addr = {ch_slot[c], 2'(c), ch_word[c]};
      end
    end
  end

  assign write_addr = {w_ptr, w_sub, w_beat, w_half};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (ch_grant[c]) begin
          rotate <= 2'(c + 1);
        end
      end
    end
  end

  fbc_sram_256x64 u_buffer (
    .clk(clk),
    .scan_en(scan_en),
    .ce(read_go | write_go),
    .we(write_go),
    .addr(read_go ? read_addr : write_addr),
    .wdata(w_half ? r_data[127:64] : r_data[63:0]),
    .rdata(buffer_rdata)
  );

  // Follow each read for the two cycles until its word is out
  logic       read_valid_1;
  logic       read_raw_1;
  logic [1:0] read_channel_1;
  logic       read_valid_2;
  logic       read_raw_2;
  logic [1:0] read_channel_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
      read_raw_1 <= 1'b0;
      read_raw_2 <= 1'b0;
      read_channel_1 <= '0;
      read_channel_2 <= '0;
    end else begin
      read_valid_1 <= read_go;
      read_raw_1 <= raw_grant;
      read_channel_1 <= 2'(ch_grant[1] | ch_grant[3]) | {ch_grant[2] | ch_grant[3], 1'b0};
      read_valid_2 <= read_valid_1;
      read_raw_2 <= read_raw_1;
      read_channel_2 <= read_channel_1;
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      ch_fill[c] = read_valid_2 & ~read_raw_2 & (read_channel_2 == 2'(c));
    end
  end

  assign raw_push = read_valid_2 & read_raw_2;
  assign raw_flight = 2'(read_valid_1 & read_raw_1) + 2'(raw_push);

  // Hold up to two raw words
  logic [1:0][63:0] raw_buffer;
  logic             raw_write;
  logic             raw_read;
  logic [63:0]      raw_head;
  logic [31:0]      raw_pixel;

  for (genvar e = 0; e < 2; e++) begin : g_raw
    logic        raw_clk;
    logic [63:0] word;

    fbc_clock_gate u_raw_gate (
      .clk(clk),
      .enable((raw_push & (raw_write == 1'(e))) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(raw_clk)
    );

    always_ff @(posedge raw_clk) begin
      word <= buffer_rdata;
    end

    assign raw_buffer[e] = word;
  end

  assign raw_head = raw_buffer[raw_read];
  assign raw_pixel = pixel_index[0] ? raw_head[63:32] : raw_head[31:0];
  assign raw_bytes = raw_pixel;
  assign raw_pop = raw_fire & pixel_index[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_write <= 1'b0;
      raw_read <= 1'b0;
      raw_held <= '0;
    end else begin
      raw_write <= raw_write ^ raw_push;
      raw_read <= raw_read ^ raw_pop;
      raw_held <= raw_held + 2'(raw_push) - 2'(raw_pop);
    end
  end

  // Step all channels together, one sample a cycle, while the output has room
  logic       advance;
  logic       skid_valid;
  logic [5:0] pixel_next;

  assign advance = ~(tex_pix_valid & skid_valid);
  assign decode = advance & head_known & ~head_raw & (&ch_ready) & (~last | head_complete);
  assign raw_fire = advance & head_known & head_raw & (raw_held != 2'd0);
  assign advance_head = (decode | raw_fire) & last;
  assign recon = advance & s1_valid;
  assign pixel_next = pixel_index + 6'(decode | raw_fire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_index <= '0;
      first <= 1'b1;
      last <= 1'b0;
      dec_ptr <= '0;
      dec_count <= '0;
    end else begin
      pixel_index <= pixel_next;
      first <= pixel_next[2:0] == 3'd0;
      last <= pixel_next == 6'd63;
      dec_ptr <= dec_ptr + 3'(advance_head);
      dec_count <= dec_count + 4'(hdr_rsp_valid) - 4'(advance_head);
    end
  end

  // Carry each sample's place down the pipeline
  logic s2_valid;
  logic s2_raw;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_raw <= 1'b0;
      s1_origin <= 1'b0;
      s1_top <= 1'b0;
      s1_left <= 1'b0;
      s2_valid <= 1'b0;
      s2_raw <= 1'b0;
    end else if (advance) begin
      s1_valid <= decode | raw_fire;
      s1_raw <= raw_fire;
      s1_origin <= raw_fire | (pixel_index == 6'd0);
      s1_top <= pixel_index[5:3] == 3'd0;
      s1_left <= pixel_index[2:0] == 3'd0;
      s2_valid <= s1_valid;
      s2_raw <= s1_raw;
    end
  end

  // Turn the four samples back into a pixel
  logic [31:0] pixel_coded;
  logic [31:0] pixel;

  fbc_inv_ycocg u_inverse (
    .luma(sample_y),
    .chroma_orange(sample_co),
    .chroma_green(sample_cg),
    .alpha(sample_a),
    .pixel(pixel_coded)
  );

  assign pixel = s2_raw ? {sample_a, sample_cg[7:0], sample_co[7:0], sample_y} : pixel_coded;

  // Output register with a skid entry; tex_pix_ready only opens the head's clock gate
  logic        push;
  logic        pop;
  logic        head_load;
  logic        head_clk;
  logic        skid_load;
  logic        skid_clk;
  logic [31:0] skid_data;
  logic [5:0]  out_count;
  logic        out_clk;

  assign push = advance & s2_valid;
  assign pop = tex_pix_valid & tex_pix_ready;
  assign head_load = ~tex_pix_valid | tex_pix_ready;
  assign skid_load = push & (skid_valid | tex_pix_valid);

  fbc_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      tex_pix_data <= '0;
    end else begin
      tex_pix_data <= skid_valid ? skid_data : pixel;
    end
  end

  fbc_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= pixel;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tex_pix_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (head_load) begin
      tex_pix_valid <= skid_valid | push;
      skid_valid <= skid_valid & push;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  // Count returned pixels and free the slot after the 64th
  fbc_clock_gate u_out_gate (
    .clk(clk),
    .enable(pop | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out_count <= '0;
    end else begin
      out_count <= out_count + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire <= 1'b0;
    end else begin
      retire <= pop & (out_count == 6'd63);
    end
  end

  // Report an empty lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= ~accept & ~taken & ~staged & (occupancy == 4'd0);
    end
  end

endmodule
