// Shared constants
package fbc_pkg;

  // Not every build uses every constant
  // verilator lint_off UNUSEDPARAM

  // Encoder size
  localparam int ENC_LANES = 4;
  localparam int SUB_BLOCKS = 4;
  localparam int CHANNELS = 4;
  localparam int TILE_BEATS = 64;

  // Addresses and data
  localparam int ADDR_WIDTH = 40;
  localparam int DATA_WIDTH = 128;
  localparam int STRB_WIDTH = 16;
  localparam int TILE_WIDTH = 16;
  localparam int END_WIDTH = 5;

  // Tiles in flight between the partition and the header writer
  localparam int SEQ_TAG_WIDTH = 2;
  localparam int TILES_IN_FLIGHT = 4;

  // AXI4 identifiers and attributes
  localparam int AXI_ID_WIDTH = 4;
  localparam logic [3:0] AXI_ID_BODY = 4'd0;
  localparam logic [3:0] AXI_ID_HDR = 4'd1;
  localparam logic [3:0] AXI_ID_LANE0 = 4'd0;
  localparam logic [3:0] AXI_ID_LANE1 = 4'd1;
  localparam logic [3:0] AXI_ID_FILL = 4'd2;
  localparam logic [2:0] AXI_SIZE_16B = 3'd4;
  localparam logic [1:0] AXI_BURST_INCR = 2'b01;
  localparam logic [3:0] AXI_CACHE = 4'b0011;
  localparam logic [2:0] AXI_PROT = 3'b000;
  localparam logic [1:0] AXI_RESP_OKAY = 2'b00;

  // Power sequence lengths in clk cycles
  localparam int POWER_RESET_CYCLES = 16;
  localparam int CLAMP_OPEN_CYCLES = 4;

  // Header fields in use: 16 end offsets of 5 bits and 4 mode bits
  localparam int HEADER_BITS = 84;

  // Address bits 15:4 that the header cache compares with header writes
  localparam int MATCH_KEY_WIDTH = 12;

  // Header cache
  localparam int CACHE_ENTRIES = 256;
  localparam int CACHE_INDEX_WIDTH = 8;
  localparam int CACHE_TAG_WIDTH = 28;

  // Register offsets
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_CMD = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_BODY_BASE_LO = 12'h010;
  localparam logic [11:0] REG_BODY_BASE_HI = 12'h014;
  localparam logic [11:0] REG_HDR_BASE_LO = 12'h018;
  localparam logic [11:0] REG_HDR_BASE_HI = 12'h01C;
  localparam logic [11:0] REG_ID = 12'h020;
  localparam logic [31:0] BLOCK_ID = 32'h46424301;

  // Status bit positions
  localparam int STATUS_WIDTH = 9;
  localparam int STATUS_ENC_BUSY = 0;
  localparam int STATUS_INVALIDATE_BUSY = 1;
  localparam int STATUS_CLEAR_BUSY = 2;
  localparam int STATUS_ENC_ON = 3;
  localparam int STATUS_BODY_WRITE_ERR = 4;
  localparam int STATUS_HDR_WRITE_ERR = 5;
  localparam int STATUS_FILL_ERR = 6;
  localparam int STATUS_FETCH_ERR = 7;
  localparam int STATUS_CFG_SYNCED = 8;

  // verilator lint_on UNUSEDPARAM

endpackage
