// Encode domain power controller
module fbc_pwr_ctrl
  import fbc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic scan_mode,

  input  logic pwr_req,
  output logic pwr_ack,

  input  logic partition_idle,
  input  logic writers_busy,

  output logic enc_clk,
  output logic enc_rst_n,
  output logic clamp_pass,
  output logic clamp_open,
  output logic enc_on,
  output logic drain_pending
);

  typedef enum logic [2:0] {
    OFF,
    POWER_UP,
    OPEN,
    RUN,
    DRAIN,
    CLAMP,
    STOP
  } state_t;

  // Wait this long after tile_hold rises before trusting the idle outputs,
  // because a tile can still start through the registered hold and ready.
  localparam int DRAIN_SETTLE_CYCLES = 8;

  state_t     state_q;
  logic [4:0] count_q;
  logic       pwr_req_q;
  logic       quiet_q;
  logic       clock_on_q;
  logic       clamp_pass_q;
  logic       enc_rst_n_q;
  logic       pwr_ack_q;
  logic       drain_pending_q;

  // Sample the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pwr_req_q <= 1'b1;
    end else begin
      pwr_req_q <= pwr_req;
    end
  end

  // Register the drain condition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_q <= 1'b0;
    end else begin
      quiet_q <= partition_idle & ~writers_busy;
    end
  end

  // Sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= OFF;
      count_q <= '0;
      clock_on_q <= 1'b0;
      clamp_pass_q <= 1'b0;
      enc_rst_n_q <= 1'b0;
      pwr_ack_q <= 1'b1;
      drain_pending_q <= 1'b0;
    end else begin
      case (state_q)
        OFF: begin
          if (!pwr_req_q) begin
            state_q <= POWER_UP;
            count_q <= 5'(POWER_RESET_CYCLES - 1);
            clock_on_q <= 1'b1;
          end
        end

        POWER_UP: begin
          count_q <= count_q - 5'd1;
          if (count_q == '0) begin
            state_q <= OPEN;
            count_q <= 5'(CLAMP_OPEN_CYCLES - 1);
            clamp_pass_q <= 1'b1;
          end
        end

        OPEN: begin
          count_q <= count_q - 5'd1;
          if (count_q == '0) begin
            state_q <= RUN;
            enc_rst_n_q <= 1'b1;
            pwr_ack_q <= 1'b0;
          end
        end

        RUN: begin
          if (pwr_req_q) begin
            state_q <= DRAIN;
            count_q <= 5'(DRAIN_SETTLE_CYCLES - 1);
            drain_pending_q <= 1'b1;
          end
        end

        DRAIN: begin
          if (count_q != '0) begin
            count_q <= count_q - 5'd1;
          end
          if (!pwr_req_q) begin
            state_q <= RUN;
            drain_pending_q <= 1'b0;
          end else if (count_q == '0 && quiet_q) begin
            state_q <= CLAMP;
            clamp_pass_q <= 1'b0;
          end
        end

        CLAMP: begin
          state_q <= STOP;
          clock_on_q <= 1'b0;
          enc_rst_n_q <= 1'b0;
        end

        STOP: begin
          state_q <= OFF;
          pwr_ack_q <= 1'b1;
          drain_pending_q <= 1'b0;
        end

        default: begin
          state_q <= OFF;
        end
      endcase
    end
  end

  // Gate the encode clock, forced on in test mode
  fbc_clock_gate u_enc_clock_gate (
    .clk(clk),
    .enable(clock_on_q | scan_mode),
    .test_enable(scan_en),
    .gated_clk(enc_clk)
  );

  // Open the clamps in test mode so both domains shift and capture together
  assign clamp_pass = clamp_pass_q | scan_mode;

  assign enc_rst_n = enc_rst_n_q;
  assign pwr_ack = pwr_ack_q;
  assign clamp_open = clamp_pass_q;
  assign enc_on = enc_rst_n_q & clamp_pass_q;
  assign drain_pending = drain_pending_q;

endmodule
