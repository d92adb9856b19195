// Pixel port source
`timescale 1ns/1ps

module fbc_tb_pix (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         closed,
  input  logic         pwr_req,
  input  logic         pwr_ack,

  output logic         pix_valid,
  input  logic         pix_ready,
  output logic [127:0] pix_data,
  output logic [15:0]  pix_tile
);

  localparam int RESET_GRACE = 5;
  localparam int REQ_SETTLE = 4;

  // Settings, written by the test
  int unsigned rng = 32'h85EB_CA6B;
  int gap_pct = 0;
  bit pause = 0;

  // Tiles waiting, 64 beats each; the head tile is rewound by a reset
  logic [15:0] tile_q [$];
  logic [127:0] beat_q [$];
  int beat;

  // Records read by the bench
  longint unsigned cycle;
  int started;
  longint unsigned start_cycle [$];
  logic [15:0] new_starts [$];
  bit rewound;
  logic [15:0] rewound_tile;

  int reset_cycles;
  int req_cycles;

  function automatic int unsigned random();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic void push_tile(input logic [15:0] tile);
    tile_q.push_back(tile);
  endfunction

  function automatic void push_beat(input logic [127:0] data);
    beat_q.push_back(data);
  endfunction

  function automatic int queued();
    return tile_q.size();
  endfunction

  function automatic bit in_tile();
    return beat != 0;
  endfunction

  initial begin
    pix_valid = 0;
    pix_data = '0;
    pix_tile = '0;
    beat = 0;
    cycle = 0;
    started = 0;
    reset_cycles = 0;
    req_cycles = 0;
    rewound = 0;
    rewound_tile = '0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    req_cycles = pwr_req ? req_cycles + 1 : 0;

    if (!rst_n) begin
      reset_cycles = reset_cycles + 1;
      if (reset_cycles == 1) begin
        rewound = beat != 0;
        rewound_tile = tile_q.size() > 0 ? tile_q[0] : 16'd0;
      end
      beat = 0;
      if (reset_cycles >= RESET_GRACE && pix_ready !== 1'b0)
        fbc_tb.fail("pix: pix_ready high during reset");

      // Offer the rewound tile again once the reset has acted
      if (reset_cycles > RESET_GRACE + 2 && tile_q.size() > 0) begin
        pix_valid <= 1;
        pix_data <= beat_q[0];
        pix_tile <= tile_q[0];
      end else
        pix_valid <= 0;
    end else begin
      reset_cycles = 0;

      // Check when the port must refuse beats
      if (pix_ready) begin
        if (pwr_ack)
          fbc_tb.fail("pix: pix_ready high while pwr_ack is 1");
        if (beat == 0 && closed)
          fbc_tb.fail("pix: new tile taken while CTRL.ENABLE is 0");
        if (beat == 0 && req_cycles > REQ_SETTLE)
          fbc_tb.fail("pix: new tile taken while a power-down is pending");
      end

      // Take a beat
      if (pix_valid && pix_ready) begin
        if (beat == 0) begin
          started = started + 1;
          start_cycle.push_back(cycle);
          new_starts.push_back(tile_q[0]);
        end
        beat = beat + 1;
        if (beat == 64) begin
          beat = 0;
          void'(tile_q.pop_front());
          /* verilator unroll_disable */
          for (int i = 0; i < 64; i++)
            void'(beat_q.pop_front());
        end
      end

      // Offer the next beat, holding it until taken
      if (!(pix_valid && !pix_ready)) begin
        if (tile_q.size() > 0 && !pause && !((random() % 100) < gap_pct)) begin
          pix_valid <= 1;
          pix_data <= beat_q[beat];
          pix_tile <= tile_q[0];
        end else begin
          pix_valid <= 0;
          pix_data <= {4{random()}};
          if (beat == 0)
            pix_tile <= 16'(random());
        end
      end
    end
  end

endmodule
