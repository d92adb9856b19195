// Configuration and status crossing
module fbc_cfg_crossing (
  input  logic         pclk,
  input  logic         pclk_rst_n,
  input  logic         reg_enable,
  input  logic [39:10] reg_body_base,
  input  logic [39:4]  reg_hdr_base,
  input  logic         reg_invalidate_toggle,
  input  logic         reg_clear_toggle,
  output logic         status_enc_busy,
  output logic         status_enc_on,
  output logic [3:0]   status_errors,
  output logic         status_cfg_synced,
  output logic         status_invalidate_done,
  output logic         status_clear_done,

  input  logic         clk,
  input  logic         rst_n,
  input  logic         enc_busy,
  input  logic         enc_on,
  input  logic [3:0]   error_pulses,
  input  logic         invalidate_done,
  output logic         cfg_enable,
  output logic [39:10] cfg_body_base,
  output logic [39:4]  cfg_hdr_base,
  output logic         cfg_synced,
  output logic         invalidate_start
);

  localparam int STATUS_BITS = 9;

  // pclk side
  logic                   req_q;
  logic                   fresh_q;
  logic                   ack_sync;
  logic                   held_enable_q;
  logic [39:10]           held_body_base_q;
  logic [39:4]            held_hdr_base_q;
  logic                   held_invalidate_q;
  logic                   held_clear_q;
  logic                   held_fresh_q;
  logic [STATUS_BITS-1:0] status_copy_q;

  // clk side
  logic                   req_sync;
  logic                   fresh_sync;
  logic                   ack_q;
  logic                   copy;
  logic                   ack_fall;
  logic                   first_q;
  logic                   copy_fresh_q;
  logic                   synced_q;
  logic                   enable_q;
  logic [39:10]           body_base_q;
  logic [39:4]            hdr_base_q;
  logic                   invalidate_seen_q;
  logic                   invalidate_done_q;
  logic                   invalidate_start_q;
  logic                   clear_seen_q;
  logic                   clear_done_q;
  logic                   invalidate_base;
  logic                   clear_base;
  logic                   history_load;
  logic                   clear_start;
  logic                   enc_busy_q;
  logic                   enc_on_q;
  logic [3:0]             errors_q;
  logic [STATUS_BITS-1:0] status_now;
  logic [STATUS_BITS-1:0] status_held_q;

  // Synchronize the acknowledge, reset high so a fresh pclk side first
  // waits to see it low
  fbc_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk(pclk),
    .rst_n(pclk_rst_n),
    .async_in(ack_q),
    .sync_out(ack_sync)
  );

  // Run the pclk side of the handshake
  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      req_q <= 1'b0;
      fresh_q <= 1'b1;
    end else if (!req_q && !ack_sync) begin
      req_q <= 1'b1;
    end else if (req_q && ack_sync) begin
      req_q <= 1'b0;
      fresh_q <= 1'b0;
    end
  end

  // Load the held copy as the request rises. It has no reset, so presetn
  // never changes it while the clk side may be taking it.
  always_ff @(posedge pclk) begin
    if (!req_q && !ack_sync) begin
      held_enable_q <= reg_enable;
      held_body_base_q <= reg_body_base;
      held_hdr_base_q <= reg_hdr_base;
      held_invalidate_q <= reg_invalidate_toggle;
      held_clear_q <= reg_clear_toggle;
      held_fresh_q <= fresh_q;
    end
  end

  // Take the status at both edges of the acknowledge. ENC_BUSY rides with
  // the errors, and two copies a round keep it younger than a tile. The
  // falling edge waits for a whole round, which loads the held status first.
  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      status_copy_q <= '0;
    end else if ((req_q && ack_sync) || (!req_q && !ack_sync && !fresh_q)) begin
      status_copy_q <= status_held_q;
    end
  end

  assign status_enc_on = status_copy_q[0];
  assign status_errors = status_copy_q[4:1];
  assign status_cfg_synced = status_copy_q[5];
  assign status_invalidate_done = status_copy_q[6];
  assign status_clear_done = status_copy_q[7];
  assign status_enc_busy = status_copy_q[8];

  // Synchronize the request and the fresh flag
  fbc_sync #(
    .WIDTH(2),
    .RESET_VALUE(2'b00)
  ) u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in({fresh_q, req_q}),
    .sync_out({fresh_sync, req_sync})
  );

  // Run the clk side of the handshake
  assign copy = req_sync & ~ack_q;
  assign ack_fall = ~req_sync & ack_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else if (copy) begin
      ack_q <= 1'b1;
    end else if (!req_sync) begin
      ack_q <= 1'b0;
    end
  end

  // Copy the configuration. A copy with ENABLE 0 keeps the enabled bases,
  // because it may fall between two base writes, and work taken while the
  // ports close must still find the enabled set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      body_base_q <= '0;
      hdr_base_q <= '0;
    end else if (copy) begin
      enable_q <= held_enable_q;
      if (held_enable_q) begin
        body_base_q <= held_body_base_q;
        hdr_base_q <= held_hdr_base_q;
      end
    end
  end

  // Track whether the copy was made after the last reset of either side.
  // A held copy made before presetn can still arrive after it, so it
  // leaves the flag clear until a copy marked fresh comes. The first copy
  // after rst_n may predate the reset, so it never sets the flag.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      synced_q <= 1'b0;
      copy_fresh_q <= 1'b0;
    end else if (copy) begin
      synced_q <= ~first_q & (held_fresh_q | ~fresh_sync);
      copy_fresh_q <= held_fresh_q;
    end else begin
      if (fresh_sync && !copy_fresh_q) begin
        synced_q <= 1'b0;
      end
      if (!fresh_sync) begin
        copy_fresh_q <= 1'b0;
      end
    end
  end

  // Pick the toggle history. A fresh copy starts from the reset value of
  // the pclk toggles. The first copy after rst_n takes the toggles as they
  // are and does not act on them.
  assign history_load = first_q | held_fresh_q;
  assign invalidate_base = held_fresh_q ? 1'b0 : (first_q ? held_invalidate_q : invalidate_seen_q);
  assign clear_base = held_fresh_q ? 1'b0 : (first_q ? held_clear_q : clear_seen_q);
  assign clear_start = copy & (held_clear_q ^ clear_base);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_q <= 1'b1;
      invalidate_seen_q <= 1'b0;
      invalidate_done_q <= 1'b0;
      invalidate_start_q <= 1'b0;
      clear_seen_q <= 1'b0;
      clear_done_q <= 1'b0;
    end else begin
      invalidate_start_q <= copy & (held_invalidate_q ^ invalidate_base);
      if (copy) begin
        first_q <= 1'b0;
        invalidate_seen_q <= held_invalidate_q;
        clear_seen_q <= held_clear_q;
        clear_done_q <= held_clear_q;
      end
      if (copy && history_load) begin
        invalidate_done_q <= invalidate_base;
      end else if (invalidate_done) begin
        invalidate_done_q <= invalidate_seen_q;
      end
    end
  end

  assign invalidate_start = invalidate_start_q;

  // Collect the sticky errors, letting a new error win over a clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors_q <= '0;
    end else if (clear_start) begin
      errors_q <= error_pulses;
    end else begin
      errors_q <= errors_q | error_pulses;
    end
  end

  // Register the status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enc_busy_q <= 1'b0;
      enc_on_q <= 1'b0;
    end else begin
      enc_busy_q <= enc_busy;
      enc_on_q <= enc_on;
    end
  end

  assign status_now = {enc_busy_q, clear_done_q, invalidate_done_q, synced_q, errors_q, enc_on_q};

  // Leave the held status without reset, so rst_n never changes it while
  // the pclk side may be taking it
  always_ff @(posedge clk) begin
    if (copy || ack_fall) begin
      status_held_q <= status_now;
    end
  end

  assign cfg_enable = enable_q;
  assign cfg_body_base = body_base_q;
  assign cfg_hdr_base = hdr_base_q;
  assign cfg_synced = synced_q;

endmodule
