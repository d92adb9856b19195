// Encoder channel coder and packer

module fbc_enc_channel #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             step,
  input  logic             sample_valid,
  input  logic             sample_first,
  input  logic [WIDTH-1:0] sample_residual,
  input  logic             choose,
  input  logic             code_valid,
  input  logic             code_first,
  input  logic             pack_valid,
  input  logic             pack_flush,
  input  logic             pack_flush_data,
  input  logic             pack_ending,
  input  logic             pack_raw,
  input  logic             raw_seen,
  input  logic [3:0]       pack_id,
  input  logic             decide_valid,
  input  logic             decide_raw,
  output logic             stall,
  output logic             overflow,
  output logic             holding,
  output logic             word_valid,
  output logic             word_urgent,
  output logic [127:0]     word_data,
  output logic [1:0]       word_index,
  output logic [2:0]       word_dwords,
  output logic             word_last,
  output logic [3:0]       word_id,
  input  logic             word_grant
);

  localparam int DELAY = 10;
  localparam int CODE_WIDTH = 20;
  localparam logic [4:0] ESCAPE_LENGTH = 5'(8 + WIDTH);

  // Code length of a residual for one parameter
  function automatic logic [4:0] code_length(input logic [WIDTH-1:0] residual, input int k);
    logic [WIDTH-1:0] quotient;
    quotient = residual >> k;
    if (quotient[WIDTH-1:3] != '0) begin
      return ESCAPE_LENGTH;
    end
    return {2'b00, quotient[2:0]} + 5'(k + 1);
  endfunction

  // Cost accumulators, one per parameter
  logic       cost_clk;
  logic [7:0] cost [8];

  fbc_clock_gate u_cost_gate (
    .clk(clk),
    .enable((step & sample_valid) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(cost_clk)
  );

  for (genvar k = 0; k < 8; k++) begin : g_cost
    logic [7:0] length;
    assign length = {3'b000, code_length(sample_residual, k)};
    // Reset the costs, because the mapped first-sample load does not mask
    // the old cost in four-state simulation, which then reaches group_k
    always_ff @(posedge cost_clk) begin
      if (!rst_n) begin
        cost[k] <= 8'd0;
      end else if (sample_first) begin
        cost[k] <= length;
      end else begin
        cost[k] <= cost[k] + length;
      end
    end
  end

  // Pick the cheapest parameter, the lower one on a tie. The first two
  // levels of the tree are registered, so the choice takes two steps.
  logic [7:0] pair_cost [4];
  logic [2:0] pair_k [4];
  logic [7:0] quad_cost [2];
  logic [2:0] quad_k [2];
  logic [7:0] quad_cost_q [2];
  logic [2:0] quad_k_q [2];
  logic       choose_late;
  logic [2:0] group_k;

  for (genvar i = 0; i < 4; i++) begin : g_pair
    logic upper;
    assign upper = cost[2 * i + 1] < cost[2 * i];
    assign pair_cost[i] = upper ? cost[2 * i + 1] : cost[2 * i];
    assign pair_k[i] = upper ? 3'(2 * i + 1) : 3'(2 * i);
  end

  for (genvar i = 0; i < 2; i++) begin : g_quad
    logic upper;
    assign upper = pair_cost[2 * i + 1] < pair_cost[2 * i];
    assign quad_cost[i] = upper ? pair_cost[2 * i + 1] : pair_cost[2 * i];
    assign quad_k[i] = upper ? pair_k[2 * i + 1] : pair_k[2 * i];
  end

  // Load without waiting for step: the costs hold while the lane stalls
  always_ff @(posedge clk) begin
    if (choose) begin
      quad_cost_q[0] <= quad_cost[0];
      quad_cost_q[1] <= quad_cost[1];
      quad_k_q[0] <= quad_k[0];
      quad_k_q[1] <= quad_k[1];
    end
  end

  // Hold the group's parameter while its codes go out. It must change only
  // on a step, because the previous group's last code is formed in the
  // same step.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choose_late <= 1'b0;
      group_k <= 3'd0;
    end else if (step) begin
      choose_late <= choose;
      if (choose_late) begin
        group_k <= (quad_cost_q[1] < quad_cost_q[0]) ? quad_k_q[1] : quad_k_q[0];
      end
    end
  end

  // Delay each residual until its group's parameter is known
  logic             delay_clk;
  logic [WIDTH-1:0] delay [DELAY];

  fbc_clock_gate u_delay_gate (
    .clk(clk),
    .enable(step | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    delay[0] <= sample_residual;
    for (int i = 1; i < DELAY; i++) begin
      delay[i] <= delay[i - 1];
    end
  end

  // Form the Rice or escape code, with the parameter in front of a group
  logic [WIDTH-1:0]      residual;
  logic [WIDTH-1:0]      quotient;
  logic                  escape;
  logic [6:0]            remainder;
  logic [14:0]           rice_code;
  logic [16:0]           body_code;
  logic [4:0]            body_length;
  logic [CODE_WIDTH-1:0] code;
  logic [4:0]            length;

  assign residual = delay[DELAY - 1];
  assign quotient = residual >> group_k;
  assign escape = quotient[WIDTH-1:3] != '0;
  assign remainder = residual[6:0] & ~(7'h7F << group_k);
  assign rice_code = {7'd0, remainder, 1'b1} << quotient[2:0];
  assign body_code = escape ? 17'({residual, 8'd0}) : {2'b00, rice_code};
  assign body_length = escape ? ESCAPE_LENGTH : {2'b00, quotient[2:0]} + {2'b00, group_k} + 5'd1;
  assign code = code_first ? {body_code, group_k} : {3'b000, body_code};
  assign length = code_first ? body_length + 5'd3 : body_length;

  // Register the code
  logic                  code_clk;
  logic [CODE_WIDTH-1:0] code_q;
  logic [4:0]            length_q;

  fbc_clock_gate u_code_gate (
    .clk(clk),
    .enable((step & code_valid) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(code_clk)
  );

  always_ff @(posedge code_clk) begin
    code_q <= code;
    length_q <= length;
  end

  // Packer state
  logic [31:0] bits;
  logic [4:0]  bit_count;
  logic [31:0] spare_head;
  logic [31:0] spare_tail;
  logic [1:0]  spare_count;
  logic        spare_valid;
  logic        spare_full;
  logic [2:0]  fill;
  logic [1:0]  word;
  logic        overflow_q;
  logic        word_full;
  logic        word_wait;
  logic        word_last_q;
  logic [1:0]  word_index_q;
  logic [2:0]  word_dwords_q;
  logic [3:0]  word_id_q;

  // Merge the code above the held bits. A flush starts the next
  // sub-block's code at bit 0, which is picked after the merge, because
  // the flush flag reaches every bit.
  logic [50:0] merged;
  logic [4:0]  held_total;
  logic [4:0]  total;
  logic        held_spill;
  logic [4:0]  next_count;
  logic [4:0]  next_length;

  assign merged = {19'd0, bits} | ({31'd0, code_q} << bit_count);
  assign held_total = bit_count + length_q;
  assign total = pack_flush_data ? length_q : held_total;

  // Work out a step ahead whether the next code spills a dword, so the
  // stall below comes from registers
  assign next_count = pack_valid ? total : (pack_flush_data ? 5'd0 : bit_count);
  assign next_length = code_valid ? length : length_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_spill <= 1'b0;
    end else if (step) begin
      held_spill <= ({1'b0, next_count} + {1'b0, next_length}) >= 6'd32;
    end
  end

  // A full dword goes straight into the word, or into a two-dword spare
  // queue while the word waits to move out. The queue drains as soon as the
  // word has moved, so the lane runs on for 95 bits before it has to stop. The
  // next state is formed with and without a step and picked by step last,
  // because step is the lane's latest signal.
  logic        drain;
  logic        spill;
  logic        direct;
  logic        to_spare;
  logic        flush_chunk;
  logic        chunk_write;
  logic [31:0] chunk;
  logic [2:0]  step_fill;
  logic [1:0]  step_spare_count;
  logic        step_crossing;
  logic [2:0]  idle_fill;
  logic [1:0]  idle_spare_count;
  logic        idle_crossing;
  logic [2:0]  next_fill;
  logic [1:0]  next_spare_count;
  logic        crossing;
  logic        close_last;
  logic        close_word;
  logic [2:0]  last_dwords;

  assign spare_valid = spare_count != 2'd0;
  assign spare_full = spare_count[1];
  assign drain = spare_valid & ~word_full;
  assign spill = pack_valid & ~pack_flush & held_spill;
  assign direct = spill & ~word_full & ~spare_valid;
  assign to_spare = spill & ~direct;
  assign flush_chunk = pack_flush & (bit_count != 5'd0);

  assign step_fill = fill + {2'b00, drain | direct};
  assign step_spare_count = pack_raw ? 2'd0 : spare_count + {1'b0, to_spare} - {1'b0, drain};
  assign step_crossing = ~pack_flush & (step_fill == 3'd4)
                       & ((step_spare_count != 2'd0) | (pack_valid ? (total != 5'd0) : (bit_count != 5'd0)));
  assign idle_fill = fill + {2'b00, drain};
  assign idle_spare_count = pack_raw ? 2'd0 : spare_count - {1'b0, drain};
  assign idle_crossing = (idle_fill == 3'd4) & ((idle_spare_count != 2'd0) | (bit_count != 5'd0));

  assign next_fill = step ? step_fill : idle_fill;
  assign next_spare_count = step ? step_spare_count : idle_spare_count;
  assign crossing = step ? step_crossing : idle_crossing;

  assign chunk_write = ~pack_raw & (drain | (step & (direct | flush_chunk)));
  assign chunk = spare_valid ? spare_head : (pack_flush_data ? bits : merged[31:0]);
  assign close_last = step & pack_flush & ~pack_raw;
  assign close_word = crossing & (word != 2'd3) & ~pack_raw;
  assign last_dwords = fill + {2'b00, bit_count != 5'd0};

  logic [127:0] slot_data;

  for (genvar i = 0; i < 4; i++) begin : g_slot
    logic        slot_clk;
    logic [31:0] slot;
    fbc_clock_gate u_slot_gate (
      .clk(clk),
      .enable((chunk_write & (fill[1:0] == 2'(i))) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );
    always_ff @(posedge slot_clk) begin
      slot <= chunk;
    end
    assign slot_data[32 * i +: 32] = slot;
  end

  // Gate the held bits and the spares, so step drives clock gates rather
  // than a mux on every bit
  logic bits_clk;
  logic head_clk;
  logic tail_clk;
  logic head_load;
  logic tail_load;

  assign head_load = (drain & (spare_full | (step & to_spare))) | (~drain & step & to_spare & ~spare_valid);
  assign tail_load = step & to_spare & (drain ? spare_full : (spare_count == 2'd1));

  fbc_clock_gate u_bits_gate (
    .clk(clk),
    .enable((step & (pack_valid | pack_flush)) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(bits_clk)
  );

  fbc_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  fbc_clock_gate u_tail_gate (
    .clk(clk),
    .enable(tail_load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(tail_clk)
  );

  always_ff @(posedge bits_clk) begin
    if (!rst_n || !pack_valid) begin
      bits <= 32'd0;
      bit_count <= 5'd0;
    end else if (pack_flush_data) begin
      bits <= {12'd0, code_q};
      bit_count <= total;
    end else begin
      bits <= spill ? {13'd0, merged[50:32]} : merged[31:0];
      bit_count <= total;
    end
  end

  always_ff @(posedge head_clk) begin
    spare_head <= (drain && spare_full) ? spare_tail : merged[31:0];
  end

  always_ff @(posedge tail_clk) begin
    spare_tail <= merged[31:0];
  end

  // Advance the packer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_count <= 2'd0;
      fill <= 3'd0;
      word <= 2'd0;
      overflow_q <= 1'b0;
    end else begin
      spare_count <= next_spare_count;
      if (step && pack_flush) begin
        fill <= 3'd0;
        word <= 2'd0;
      end else if (crossing) begin
        fill <= 3'd0;
        word <= word + 2'd1;
      end else begin
        fill <= next_fill;
      end
      if (step && pack_flush) begin
        overflow_q <= 1'b0;
      end else if (crossing && word == 2'd3) begin
        overflow_q <= 1'b1;
      end
    end
  end

  // Close words and move them to the output register. A last word waits
  // one cycle for the lane's raw decision, because another channel can
  // overflow on the sub-block's final code. A waiting word of a raw
  // sub-block is dropped once the lane has registered the overflow, or at
  // the raw decision when the overflow came with the final code. The
  // request is taken from registers only, so a word can still leave in the
  // cycle it is dropped, which is before any raw word of its sub-block.
  logic cancel;
  logic move;

  assign cancel = word_full & ~word_last_q & (raw_seen | (decide_valid & decide_raw));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_full <= 1'b0;
      word_wait <= 1'b0;
      word_last_q <= 1'b0;
    end else if (close_last || close_word) begin
      word_full <= 1'b1;
      word_wait <= close_last;
      word_last_q <= close_last;
    end else if (move || cancel) begin
      word_full <= 1'b0;
    end else if (word_wait && decide_valid) begin
      word_wait <= 1'b0;
      word_full <= ~decide_raw;
    end
  end

  always_ff @(posedge clk) begin
    if (close_last || close_word) begin
      word_index_q <= word;
      word_dwords_q <= close_last ? last_dwords : 3'd4;
      word_id_q <= pack_id;
    end
  end

  // Output register. A word moves in only while it is empty, so the move
  // never waits for the arbiter's grant. A non-last word of a raw sub-block
  // is dropped here too, by raw_seen while its sub-block is still packed
  // and by the decision once the flush has passed.
  logic         out_clk;
  logic         out_valid;
  logic         out_current;
  logic         out_last;
  logic         out_cancel;
  logic [1:0]   out_index;
  logic [2:0]   out_dwords;
  logic [3:0]   out_id;
  logic [127:0] out_data;

  assign move = word_full & ~word_wait & ~out_valid & ~cancel;
  assign out_cancel = out_valid & ~out_last & (out_current ? raw_seen : (decide_valid & decide_raw));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_current <= 1'b0;
    end else begin
      if (move) begin
        out_valid <= 1'b1;
      end else if (word_grant || out_cancel) begin
        out_valid <= 1'b0;
      end
      if (move) begin
        out_current <= ~word_last_q & ~(step & pack_flush);
      end else if (step && pack_flush) begin
        out_current <= 1'b0;
      end
    end
  end

  fbc_clock_gate u_out_gate (
    .clk(clk),
    .enable(move | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= slot_data;
    out_index <= word_index_q;
    out_dwords <= word_dwords_q;
    out_last <= word_last_q;
    out_id <= word_id_q;
  end

  // Stop the lane while a waiting word blocks a flush or a third dword. A
  // word that moves out in the flush step frees the slots in time for the
  // last word. A raw flush waits instead for every word of an earlier
  // sub-block, because the raw decision would drop a non-last one from the
  // output register and hold a last one behind the raw words.
  logic earlier_word;

  assign earlier_word = (out_valid & ~out_current) | (word_full & word_last_q);
  assign stall = pack_raw ? (pack_flush & earlier_word)
                          : ((pack_flush & ((word_full & (word_wait | out_valid)) | spare_valid))
                             | (pack_valid & held_spill & word_full & spare_full));

  assign overflow = overflow_q;
  assign holding = word_full | spare_valid | out_valid;
  assign word_valid = out_valid;
  assign word_urgent = word_full | pack_ending;
  assign word_data = out_data;
  assign word_index = out_index;
  assign word_dwords = out_dwords;
  assign word_last = out_last;
  assign word_id = out_id;

endmodule
