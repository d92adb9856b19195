// APB register file
module fbc_apb_regs
  import fbc_pkg::*;
(
  input  logic         pclk,
  input  logic         rst_n,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  output logic         reg_enable,
  output logic [39:10] reg_body_base,
  output logic [39:4]  reg_hdr_base,
  output logic         reg_invalidate_toggle,
  output logic         reg_clear_toggle,

  input  logic         status_enc_busy,
  input  logic         status_enc_on,
  input  logic [3:0]   status_errors,
  input  logic         status_cfg_synced,
  input  logic         status_invalidate_done,
  input  logic         status_clear_done
);

  logic         enable_q;
  logic [39:10] body_base_q;
  logic [39:4]  hdr_base_q;
  logic         invalidate_toggle_q;
  logic         invalidate_again_q;
  logic         clear_toggle_q;
  logic         clear_again_q;
  logic         pready_q;
  logic         pslverr_q;
  logic [31:0]  prdata_q;

  logic         access;
  logic         write;
  logic         read;
  logic         invalidate_busy;
  logic         clear_busy;
  logic         invalidate_pending;
  logic         clear_pending;
  logic         invalidate_write;
  logic         clear_write;
  logic         known_address;
  logic         read_only;
  logic         base_address;
  logic         refused;
  logic [31:0]  read_data;

  // Decode the first cycle of the access phase
  assign access = apb_psel & apb_penable & ~pready_q;
  assign write = access & apb_pwrite;
  assign read = access & ~apb_pwrite;

  // Command busy bits, 1 until the clk side returns the toggle
  assign invalidate_pending = invalidate_toggle_q ^ status_invalidate_done;
  assign clear_pending = clear_toggle_q ^ status_clear_done;
  assign invalidate_busy = invalidate_pending | invalidate_again_q;
  assign clear_busy = clear_pending | clear_again_q;

  // Classify the address
  always_comb begin
    known_address = 1'b1;
    read_only = 1'b0;
    base_address = 1'b0;
    read_data = '0;
    case (apb_paddr)
      REG_CTRL: begin
        read_data[0] = enable_q;
      end
      REG_CMD: begin
        read_data = '0;
      end
      REG_STATUS: begin
        read_only = 1'b1;
        read_data[STATUS_ENC_BUSY] = status_enc_busy;
        read_data[STATUS_INVALIDATE_BUSY] = invalidate_busy;
        read_data[STATUS_CLEAR_BUSY] = clear_busy;
        read_data[STATUS_ENC_ON] = status_enc_on;
        read_data[STATUS_FETCH_ERR:STATUS_BODY_WRITE_ERR] = status_errors;
        read_data[STATUS_CFG_SYNCED] = status_cfg_synced;
      end
      REG_BODY_BASE_LO: begin
        base_address = 1'b1;
        read_data[31:10] = body_base_q[31:10];
      end
      REG_BODY_BASE_HI: begin
        base_address = 1'b1;
        read_data[7:0] = body_base_q[39:32];
      end
      REG_HDR_BASE_LO: begin
        base_address = 1'b1;
        read_data[31:4] = hdr_base_q[31:4];
      end
      REG_HDR_BASE_HI: begin
        base_address = 1'b1;
        read_data[7:0] = hdr_base_q[39:32];
      end
      REG_ID: begin
        read_only = 1'b1;
        read_data = BLOCK_ID;
      end
      default: begin
        known_address = 1'b0;
      end
    endcase
  end

  // Refuse unknown addresses, writes to read-only registers, and base writes while enabled
  assign refused = ~known_address | (apb_pwrite & (read_only | (base_address & enable_q)));

  // Answer in the cycle after the access phase starts
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
    end else begin
      pready_q <= access;
      if (access) begin
        pslverr_q <= refused;
        prdata_q <= (read & known_address) ? read_data : '0;
      end
    end
  end

  // Write the configuration
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      body_base_q <= '0;
      hdr_base_q <= '0;
    end else if (write && !refused) begin
      case (apb_paddr)
        REG_CTRL: begin
          enable_q <= apb_pwdata[0];
        end
        REG_BODY_BASE_LO: begin
          body_base_q[31:10] <= apb_pwdata[31:10];
        end
        REG_BODY_BASE_HI: begin
          body_base_q[39:32] <= apb_pwdata[7:0];
        end
        REG_HDR_BASE_LO: begin
          hdr_base_q[31:4] <= apb_pwdata[31:4];
        end
        REG_HDR_BASE_HI: begin
          hdr_base_q[39:32] <= apb_pwdata[7:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Flip a command toggle, or hold a second command until the first is done
  // so that two quick writes never cancel each other in the toggle
  assign invalidate_write = write & (apb_paddr == REG_CMD) & apb_pwdata[0];
  assign clear_write = write & (apb_paddr == REG_CMD) & apb_pwdata[1];

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      invalidate_toggle_q <= 1'b0;
      invalidate_again_q <= 1'b0;
    end else if (invalidate_write && invalidate_pending) begin
      invalidate_again_q <= 1'b1;
    end else if (invalidate_write || (invalidate_again_q && !invalidate_pending)) begin
      invalidate_toggle_q <= ~invalidate_toggle_q;
      invalidate_again_q <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      clear_toggle_q <= 1'b0;
      clear_again_q <= 1'b0;
    end else if (clear_write && clear_pending) begin
      clear_again_q <= 1'b1;
    end else if (clear_write || (clear_again_q && !clear_pending)) begin
      clear_toggle_q <= ~clear_toggle_q;
      clear_again_q <= 1'b0;
    end
  end

  assign apb_pready = pready_q;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata = prdata_q;
  assign reg_enable = enable_q;
  assign reg_body_base = body_base_q;
  assign reg_hdr_base = hdr_base_q;
  assign reg_invalidate_toggle = invalidate_toggle_q;
  assign reg_clear_toggle = clear_toggle_q;

endmodule
