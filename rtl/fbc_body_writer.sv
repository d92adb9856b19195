// Body writer
module fbc_body_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cd_valid,
  output logic         cd_ready,
  input  logic [39:4]  cd_addr,
  input  logic [127:0] cd_data,
  input  logic [15:0]  cd_strb,
  input  logic [39:4]  cd_hdr_addr,
  input  logic [1:0]   cd_tag,
  input  logic         cd_last,
  input  logic         cd_raw,
  input  logic [4:0]   cd_end,

  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [39:4]  wr_addr,
  output logic [127:0] wr_data,
  output logic [15:0]  wr_strb,

  input  logic         b_valid,
  input  logic         b_error,
  output logic         body_write_err,

  output logic         last_valid,
  output logic [1:0]   last_tag,
  output logic [3:0]   last_stream,
  output logic         last_raw,
  output logic [4:0]   last_end,
  output logic [39:4]  last_hdr_addr,
  output logic [6:0]   pending,
  output logic         busy
);

  localparam int DEPTH = 2;
  localparam int MAX_OUTSTANDING = 64;

  logic [DEPTH-1:0][39:4]  slot_addr;
  logic [DEPTH-1:0][127:0] slot_data;
  logic [DEPTH-1:0][15:0]  slot_strb;
  logic        write_ptr_q;
  logic        read_ptr_q;
  logic [1:0]  count_q;
  logic [1:0]  count_next;
  logic        cd_ready_q;
  logic        push;
  logic        pop;
  logic [6:0]  outstanding_q;
  logic [6:0]  pending_q;
  logic [6:0]  pending_held;
  logic        pop_q;
  logic [6:0]  pending_pushed;
  logic        body_write_err_q;
  logic        last_valid_q;
  logic        last_clk;
  logic [1:0]  last_tag_q;
  logic [3:0]  last_stream_q;
  logic        last_raw_q;
  logic [4:0]  last_end_q;
  logic [39:4] last_hdr_addr_q;

  // Accept a word only when the clamped valid is 1, so nothing from an
  // unpowered partition is ever loaded
  assign push = cd_valid & cd_ready_q;
  assign wr_valid = (count_q != '0) && (outstanding_q < 7'(MAX_OUTSTANDING));
  assign pop = wr_valid & wr_ready;

  // Store the words behind their own clock gates
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic         slot_clk;
    logic [39:4]  addr_q;
    logic [127:0] data_q;
    logic [15:0]  strb_q;

    fbc_clock_gate u_clock_gate (
      .clk(clk),
      .enable((push && write_ptr_q == 1'(slot)) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      addr_q <= cd_addr;
      data_q <= cd_data;
      strb_q <= cd_strb;
    end

    assign slot_addr[slot] = addr_q;
    assign slot_data[slot] = data_q;
    assign slot_strb[slot] = strb_q;
  end

  // Keep the pointers and the registered ready, which promises room for
  // one more word whatever the master does next cycle
  assign count_next = count_q + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= 1'b0;
      read_ptr_q <= 1'b0;
      count_q <= '0;
      cd_ready_q <= 1'b0;
    end else begin
      if (push) begin
        write_ptr_q <= ~write_ptr_q;
      end
      if (pop) begin
        read_ptr_q <= ~read_ptr_q;
      end
      count_q <= count_next;
      cd_ready_q <= count_next < 2'(DEPTH);
    end
  end

  // Count writes issued and writes accepted, each until its response.
  // The issued count takes each write a cycle late, so the AXI4 ready only
  // drives a flop. It only caps the writes in flight, and one more than the
  // cap does no harm. The accepted count is stepped by a final mux, because
  // the clamped valid arrives late.
  assign pending_held = b_valid ? pending_q - 7'd1 : pending_q;
  assign pending_pushed = b_valid ? pending_q : pending_q + 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_q <= 1'b0;
      outstanding_q <= '0;
      pending_q <= '0;
      body_write_err_q <= 1'b0;
    end else begin
      pop_q <= pop;
      outstanding_q <= outstanding_q + {6'd0, pop_q} - {6'd0, b_valid};
      pending_q <= push ? pending_pushed : pending_held;
      body_write_err_q <= b_valid & b_error;
    end
  end

  // Pass each last word to the header writer as it is accepted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid_q <= 1'b0;
    end else begin
      last_valid_q <= push & cd_last;
    end
  end

  fbc_clock_gate u_last_clock_gate (
    .clk(clk),
    .enable((push && cd_last) || !rst_n),
    .test_enable(scan_en),
    .gated_clk(last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_tag_q <= cd_tag;
    last_stream_q <= cd_addr[9:6];
    last_raw_q <= cd_raw;
    last_end_q <= cd_end;
    last_hdr_addr_q <= cd_hdr_addr;
  end

  assign cd_ready = cd_ready_q;
  assign wr_addr = slot_addr[read_ptr_q];
  assign wr_data = slot_data[read_ptr_q];
  assign wr_strb = slot_strb[read_ptr_q];
  assign body_write_err = body_write_err_q;
  assign last_valid = last_valid_q;
  assign last_tag = last_tag_q;
  assign last_stream = last_stream_q;
  assign last_raw = last_raw_q;
  assign last_end = last_end_q;
  assign last_hdr_addr = last_hdr_addr_q;
  assign pending = pending_q;
  assign busy = (pending_q != '0) || last_valid_q;

endmodule
