// Decoder channel
module fbc_dec_channel #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             cur_known,
  input  logic             cur_raw,
  input  logic [4:0]       cur_end,
  input  logic [2:0]       cur_slot,
  input  logic             next_known,
  input  logic             next_raw,
  input  logic [4:0]       next_end,
  input  logic [2:0]       next_slot,
  input  logic             advance_head,

  input  logic             decode,
  input  logic             first,
  output logic             ready,

  output logic             fetch_request,
  output logic [2:0]       fetch_slot,
  output logic [2:0]       fetch_word,
  output logic             fetch_urgent,
  input  logic             fetch_grant,
  input  logic             fill_valid,
  input  logic [63:0]      fill_data,

  input  logic             load_raw,
  input  logic [7:0]       raw_byte,
  input  logic             recon,
  input  logic             recon_origin,
  input  logic             recon_top,
  input  logic             recon_left,
  output logic [WIDTH-1:0] sample
);

  localparam bit SIGNED = WIDTH > 8;
  localparam logic [4:0] ESCAPE_BITS = 5'(WIDTH);

  // The window holds the longest code, a group's k and an escape, and the
  // look-ahead refills as many bits as that code takes out
  localparam int WINDOW = WIDTH + 11;
  localparam int SPAN = 63 + WINDOW;
  localparam int STREAM = 2 * WINDOW;

  localparam logic [1:0] WORD_FREE = 2'd0;
  localparam logic [1:0] WORD_PENDING = 2'd1;
  localparam logic [1:0] WORD_VALID = 2'd2;
  localparam logic [1:0] WORD_DISCARD = 2'd3;

  // Word under the window, and three prefetched words queued behind it; an owner
  // bit of 1 marks a word of the stream after this one
  logic [63:0] current_word;
  logic        current_valid;
  logic [63:0] next_word;
  logic [1:0]  next_state;
  logic        next_owner;
  logic [63:0] spare_word;
  logic [1:0]  spare_state;
  logic        spare_owner;
  logic [63:0] third_word;
  logic [1:0]  third_state;
  logic        third_owner;
  logic        next_ours;
  logic        next_theirs;

  // Bit window
  logic              loaded;
  logic [WINDOW-1:0] window;
  logic [5:0]        position;
  logic [8:0]        remaining;
  logic [2:0]        rice_k;

  assign next_ours = (next_state == WORD_VALID) & ~next_owner;
  assign next_theirs = (next_state == WORD_VALID) & next_owner;

  // Select the stream that the fetch pointer works on
  logic       fetch_next;
  logic [3:0] fetch_count;
  logic       target_known;
  logic       target_raw;
  logic [4:0] target_end;
  logic [3:0] target_words;
  logic [3:0] cur_words;

  always_comb begin
    target_known = fetch_next ? next_known : cur_known;
    target_raw = fetch_next ? next_raw : cur_raw;
    target_end = fetch_next ? next_end : cur_end;
    fetch_slot = fetch_next ? next_slot : cur_slot;
  end

  // Count the 64-bit words of each stream
  assign target_words = target_raw ? 4'd0 : 4'((target_end + 5'd1) >> 1);
  assign cur_words = cur_raw ? 4'd0 : 4'((cur_end + 5'd1) >> 1);

  // Ask for the next word while the tail of the queue is free
  assign fetch_request = target_known & (fetch_count < target_words) & (third_state == WORD_FREE);
  assign fetch_word = fetch_count[2:0];

  // Mark a request whose word is next in line under the window, because the queue is
  // empty or holds only the first word of the next stream
  assign fetch_urgent = (spare_state == WORD_FREE) & ((next_state == WORD_FREE) | next_owner);

  // Advance the fetch pointer, moving on to the next stream once this one is fetched
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_next <= 1'b0;
      fetch_count <= '0;
    end else if (advance_head) begin
      fetch_next <= 1'b0;
      if (fetch_next) begin
        fetch_count <= fetch_count + 4'(fetch_grant);
      end else begin
        fetch_count <= '0;
      end
    end else if (!fetch_next && cur_known && fetch_count >= cur_words) begin
      fetch_next <= 1'b1;
      fetch_count <= '0;
    end else if (fetch_grant) begin
      fetch_count <= fetch_count + 4'd1;
    end
  end

  // Queue the prefetched words: a move takes the head, each entry moves up into a free
  // entry ahead of it, a fill lands in the oldest pending entry, a grant takes the tail,
  // and a switch drops the old stream's words. Entries move up at the same edge as a
  // move, so that a switch finds the next stream's first word in the head. A third entry
  // lets a channel ask for the next stream's second word while the old stream's last
  // word still waits in the head, because several channels can reach their last word in
  // the same few samples and share one buffer read a cycle.
  logic       move;
  logic       compact_head;
  logic       compact_spare;
  logic [1:0] head_moved;
  logic [1:0] spare_moved;
  logic       fill_to_head;
  logic       fill_to_spare;
  logic       fill_to_third;
  logic [1:0] next_state_new;
  logic       next_owner_new;
  logic [1:0] spare_state_new;
  logic       spare_owner_new;
  logic [1:0] third_state_new;
  logic       third_owner_new;

  function automatic logic [1:0] drop_word(input logic [1:0] state);
    case (state)
      WORD_VALID: drop_word = WORD_FREE;
      WORD_PENDING: drop_word = WORD_DISCARD;
      default: drop_word = state;
    endcase
  endfunction

  function automatic logic [1:0] fill_word(input logic [1:0] state);
    fill_word = state == WORD_PENDING ? WORD_VALID : WORD_FREE;
  endfunction

  // Pending and discarded entries both wait for a fill, and both have bit 0 set
  assign compact_head = ((next_state == WORD_FREE) | move) & (spare_state != WORD_FREE);
  assign compact_spare = ((spare_state == WORD_FREE) | compact_head) & (third_state != WORD_FREE);
  assign head_moved = compact_head ? spare_state : next_state;
  assign spare_moved = compact_spare ? third_state : (compact_head ? WORD_FREE : spare_state);
  assign fill_to_head = fill_valid & head_moved[0];
  assign fill_to_spare = fill_valid & ~head_moved[0] & spare_moved[0];
  assign fill_to_third = fill_valid & ~head_moved[0] & ~spare_moved[0];

  always_comb begin
    logic [1:0] head;
    logic [1:0] middle;
    logic [1:0] tail;
    logic       head_owner;
    logic       middle_owner;
    logic       tail_owner;
    head = next_state;
    middle = spare_state;
    tail = third_state;
    head_owner = next_owner;
    middle_owner = spare_owner;
    tail_owner = third_owner;
    if (move) begin
      head = WORD_FREE;
    end
    if (compact_head) begin
      head = middle;
      head_owner = middle_owner;
      middle = WORD_FREE;
    end
    if (compact_spare) begin
      middle = tail;
      middle_owner = tail_owner;
      tail = WORD_FREE;
    end
    if (fill_to_head) begin
      head = fill_word(head);
    end
    if (fill_to_spare) begin
      middle = fill_word(middle);
    end
    if (fill_to_third) begin
      tail = fill_word(tail);
    end
    if (fetch_grant) begin
      tail = WORD_PENDING;
      tail_owner = fetch_next;
    end
    if (advance_head) begin
      if (!head_owner) begin
        head = drop_word(head);
      end
      if (!middle_owner) begin
        middle = drop_word(middle);
      end
      if (!tail_owner) begin
        tail = drop_word(tail);
      end
      head_owner = 1'b0;
      middle_owner = 1'b0;
      tail_owner = 1'b0;
    end
    next_state_new = head;
    next_owner_new = head_owner;
    spare_state_new = middle;
    spare_owner_new = middle_owner;
    third_state_new = tail;
    third_owner_new = tail_owner;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_state <= WORD_FREE;
      next_owner <= 1'b0;
      spare_state <= WORD_FREE;
      spare_owner <= 1'b0;
      third_state <= WORD_FREE;
      third_owner <= 1'b0;
    end else begin
      next_state <= next_state_new;
      next_owner <= next_owner_new;
      spare_state <= spare_state_new;
      spare_owner <= spare_owner_new;
      third_state <= third_state_new;
      third_owner <= third_owner_new;
    end
  end

  // Load each entry from a fill or from the entry behind it
  logic next_clk;
  logic spare_clk;
  logic third_clk;

  fbc_clock_gate u_next_gate (
    .clk(clk),
    .enable(fill_to_head | compact_head | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(next_clk)
  );

  always_ff @(posedge next_clk) begin
    if (fill_to_head) begin
      next_word <= fill_data;
    end else begin
      next_word <= spare_word;
    end
  end

  fbc_clock_gate u_spare_gate (
    .clk(clk),
    .enable(fill_to_spare | compact_spare | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    if (fill_to_spare) begin
      spare_word <= fill_data;
    end else begin
      spare_word <= third_word;
    end
  end

  fbc_clock_gate u_third_gate (
    .clk(clk),
    .enable(fill_to_third | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(third_clk)
  );

  always_ff @(posedge third_clk) begin
    third_word <= fill_data;
  end

  // Look ahead past the window, zero past the end offset
  logic [SPAN-1:0]    span;
  logic [WINDOW+30:0] span_32;
  logic [WINDOW+14:0] span_16;
  logic [WINDOW+6:0]  span_8;
  logic [WINDOW+2:0]  span_4;
  logic [WINDOW:0]    span_2;
  logic [WINDOW-1:0]  ahead_raw;
  logic [WINDOW-1:0]  ahead_mask;
  logic [WINDOW-1:0]  ahead;

  assign span = {next_word[WINDOW-2:0], current_word};
  assign span_32 = position[5] ? span[SPAN-1:32] : span[WINDOW+30:0];
  assign span_16 = position[4] ? span_32[WINDOW+30:16] : span_32[WINDOW+14:0];
  assign span_8 = position[3] ? span_16[WINDOW+14:8] : span_16[WINDOW+6:0];
  assign span_4 = position[2] ? span_8[WINDOW+6:4] : span_8[WINDOW+2:0];
  assign span_2 = position[1] ? span_4[WINDOW+2:2] : span_4[WINDOW:0];
  assign ahead_raw = position[0] ? span_2[WINDOW:1] : span_2[WINDOW-1:0];
  assign ahead_mask = remaining >= 9'(WINDOW) ? '1 : WINDOW'(~({WINDOW{1'b1}} << remaining[4:0]));
  assign ahead = ahead_raw & ahead_mask;

  // Align the code past a group's k field
  logic [WIDTH+7:0] code;
  logic [2:0]       code_k;
  logic [2:0]       zeros;
  logic             escape;
  logic [3:0]       prefix;
  logic [4:0]       length;

  assign code = first ? window[WIDTH+10:3] : window[WIDTH+7:0];
  assign code_k = first ? window[2:0] : rice_k;

  // Count the leading zeros, up to the escape
  always_comb begin
    zeros = '0;
    for (int j = 7; j >= 0; j--) begin
      if (code[j]) begin
        zeros = 3'(j);
      end
    end
  end

  assign escape = code[7:0] == 8'd0;
  assign prefix = escape ? 4'd8 : 4'(zeros) + 4'd1;
  assign length = (first ? 5'd3 : 5'd0) + 5'(prefix) + (escape ? ESCAPE_BITS : 5'(code_k));

  // Shift the window past the code
  logic [STREAM-1:0]  stream;
  logic [WINDOW+14:0] stream_16;
  logic [WINDOW+6:0]  stream_8;
  logic [WINDOW+2:0]  stream_4;
  logic [WINDOW:0]    stream_2;
  logic [WINDOW-1:0]  window_shifted;
  logic [5:0]         position_shifted;
  logic [8:0]         remaining_shifted;
  logic               crossing;

  assign stream = {ahead, window};
  assign stream_16 = length[4] ? (WINDOW + 15)'(stream[STREAM-1:16]) : stream[WINDOW+14:0];
  assign stream_8 = length[3] ? stream_16[WINDOW+14:8] : stream_16[WINDOW+6:0];
  assign stream_4 = length[2] ? stream_8[WINDOW+6:4] : stream_8[WINDOW+2:0];
  assign stream_2 = length[1] ? stream_4[WINDOW+2:2] : stream_4[WINDOW:0];
  assign window_shifted = length[0] ? stream_2[WINDOW:1] : stream_2[WINDOW-1:0];
  assign position_shifted = position + 6'(length);
  assign remaining_shifted = remaining > 9'(length) ? remaining - 9'(length) : 9'd0;

  // Find a crossing into the next word from the leading zeros alone, since the length sum
  // comes too late for the clock gate of the current word
  logic [6:0] reach_plain;
  logic       reach_escape;
  logic [6:0] short_by;
  logic       reach;

  assign reach_plain = {1'b0, position} + (first ? 7'd4 : 7'd1) + 7'(code_k);
  assign reach_escape = ({1'b0, position} + (first ? 7'd11 : 7'd8) + 7'(ESCAPE_BITS)) > 7'd63;
  assign short_by = 7'd64 - reach_plain;

  always_comb begin
    if (escape) begin
      reach = reach_escape;
    end else begin
      reach = reach_plain[6] | ((short_by[6:3] == 4'd0) & ({1'b0, zeros} >= short_by[3:0]));
    end
  end

  assign crossing = decode & ~advance_head & reach;

  // Start a stream at once on a switch, or later when its first word arrives
  logic              start_ready;
  logic              switch_ready;
  logic              start_now;
  logic [4:0]        start_end;
  logic              start_empty;
  logic [WINDOW-1:0] window_start;
  logic [8:0]        remaining_start;
  logic              load_window;

  assign switch_ready = next_known & ~next_raw & ((next_end == 5'd0) | next_theirs);
  assign start_ready = cur_known & ~cur_raw & ((cur_end == 5'd0) | next_ours);
  assign start_now = ~loaded & ~advance_head & start_ready;
  assign start_end = advance_head ? next_end : cur_end;
  assign start_empty = start_end == 5'd0;
  assign load_window = decode | advance_head | start_now;

  assign window_start = start_empty ? '0 : next_word[WINDOW-1:0];

  // An end of 16 wraps to 0 in the 9-bit product, which the subtraction wraps back
  assign remaining_start = start_empty ? 9'd0 : {start_end[3:0], 5'd0} - 9'(WINDOW);

  // Hold the window, its place in the current word and the bits left before the end offset
  logic window_clk;

  fbc_clock_gate u_window_gate (
    .clk(clk),
    .enable(load_window | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (advance_head || start_now) begin
      window <= window_start;
      position <= 6'(WINDOW);
      remaining <= remaining_start;
    end else begin
      window <= window_shifted;
      position <= position_shifted;
      remaining <= remaining_shifted;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else if (advance_head) begin
      loaded <= switch_ready;
    end else if (start_now) begin
      loaded <= 1'b1;
    end
  end

  // Move the head word under the window when the window crosses into it, when the
  // current word is missing, or when a stream starts
  logic current_clk;

  assign move = (advance_head & next_theirs & next_known & ~next_raw & ~start_empty)
              | (~advance_head & next_ours & (crossing | ~current_valid | start_now));

  fbc_clock_gate u_current_gate (
    .clk(clk),
    .enable(move | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_word <= next_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
    end else if (move) begin
      current_valid <= 1'b1;
    end else if (advance_head || crossing) begin
      current_valid <= 1'b0;
    end
  end

  // Report whether the bits that the next code may need are here
  logic need_next;

  assign need_next = (position > 6'(64 - WINDOW)) & (remaining > 9'(7'd64 - {1'b0, position}));
  assign ready = loaded & ((remaining == 9'd0) | (current_valid & (~need_next | next_ours)));

  // Keep k for the rest of the group
  logic k_clk;

  fbc_clock_gate u_k_gate (
    .clk(clk),
    .enable((decode & first) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(k_clk)
  );

  always_ff @(posedge k_clk) begin
    rice_k <= window[2:0];
  end

  // Extract the folded residual
  logic [WIDTH+6:0] tail_8;
  logic [WIDTH+2:0] tail_4;
  logic [WIDTH:0]   tail_2;
  logic [WIDTH-1:0] tail;
  logic [6:0]       suffix_mask;
  logic [WIDTH:0]   folded;
  logic [WIDTH:0]   residual;

  assign tail_8 = prefix[3] ? (WIDTH + 7)'(code[WIDTH+7:8]) : code[WIDTH+6:0];
  assign tail_4 = prefix[2] ? tail_8[WIDTH+6:4] : tail_8[WIDTH+2:0];
  assign tail_2 = prefix[1] ? tail_4[WIDTH+2:2] : tail_4[WIDTH:0];
  assign tail = prefix[0] ? tail_2[WIDTH:1] : tail_2[WIDTH-1:0];
  assign suffix_mask = 7'((8'd1 << code_k) - 8'd1);
  assign folded = (WIDTH + 1)'({7'd0, zeros} << code_k) | (WIDTH + 1)'(tail[6:0] & suffix_mask);
  assign residual = escape ? {1'b0, tail} : folded;

  // Register the residual, or a raw byte folded so that it unfolds to itself
  logic           unpack_clk;
  logic [WIDTH:0] unpacked;

  fbc_clock_gate u_unpack_gate (
    .clk(clk),
    .enable(decode | load_raw | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(unpack_clk)
  );

  always_ff @(posedge unpack_clk) begin
    if (load_raw) begin
      unpacked <= (WIDTH + 1)'({raw_byte, 1'b0});
    end else begin
      unpacked <= residual;
    end
  end

  // Previous samples, newest first, so the one above is entry 7 and the corner entry 8
  logic [8:0][WIDTH-1:0] line;

  function automatic logic [WIDTH-1:0] order_key(input logic [WIDTH-1:0] value);
    order_key = value;
    if (SIGNED) begin
      order_key[WIDTH-1] = ~value[WIDTH-1];
    end
  endfunction

  // Form every candidate sum, so the compares and the adds run side by side
  logic [WIDTH-1:0] error;
  logic [WIDTH-1:0] left;
  logic [WIDTH-1:0] above;
  logic [WIDTH-1:0] corner;
  logic [WIDTH-1:0] left_error;
  logic [WIDTH-1:0] above_error;
  logic [WIDTH-1:0] gradient_error;
  logic             above_ge_corner;
  logic             left_ge_above;
  logic             left_ge_corner;
  logic [WIDTH-1:0] value;

  assign error = unpacked[WIDTH:1] ^ {WIDTH{unpacked[0]}};
  assign left = line[0];
  assign above = line[7];
  assign corner = line[8];
  assign left_error = left + error;
  assign above_error = above + error;
  assign gradient_error = left + (above - corner + error);
  assign above_ge_corner = order_key(above) >= order_key(corner);
  assign left_ge_above = order_key(left) >= order_key(above);
  assign left_ge_corner = order_key(left) >= order_key(corner);

  // Take the gradient when the left sample lies on the far side of the corner. At
  // left equal to corner the gradient equals the median, so one compare covers both.
  always_comb begin
    if (recon_origin) begin
      value = error;
    end else if (recon_top) begin
      value = left_error;
    end else if (recon_left) begin
      value = above_error;
    end else if (above_ge_corner ^ left_ge_corner) begin
      value = gradient_error;
    end else if (left_ge_above ^ ~above_ge_corner) begin
      value = left_error;
    end else begin
      value = above_error;
    end
  end

  // Shift the new sample into the line
  logic recon_clk;

  fbc_clock_gate u_recon_gate (
    .clk(clk),
    .enable(recon | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(recon_clk)
  );

  // Reset the line, because the mapped predictor does not mask the unused
  // above and corner samples of the first rows in four-state simulation
  always_ff @(posedge recon_clk) begin
    if (!rst_n) begin
      line <= '0;
    end else begin
      line[0] <= value;
      for (int i = 1; i < 9; i++) begin
        line[i] <= line[i - 1];
      end
    end
  end

  assign sample = line[0];

endmodule
