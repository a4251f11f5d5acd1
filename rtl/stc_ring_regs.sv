// ============================================================================
// stc_ring_regs.sv    Ring-domain registers of node 0
// ============================================================================

module stc_ring_regs (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // Ring node register access
  input  logic        reg_write,
  input  logic [3:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata,

  // Configuration, held for the core
  output logic [33:0] base,
  output logic [1:0]  stencil_enable,
  output logic [10:0] clear_value,
  output logic        config_toggle,

  // Command handshake
  output logic        command_request,
  output logic [2:0]  command_code,
  input  logic        command_ack,
  input  logic        core_running,
  input  logic [7:0]  command_result,

  // Core status
  input  logic        core_open,
  input  logic        error_request,
  output logic        error_ack
);

  localparam logic [3:0] ADDR_BASE_LO      = 4'd0;
  localparam logic [3:0] ADDR_BASE_MID     = 4'd1;
  localparam logic [3:0] ADDR_BASE_HI      = 4'd2;
  localparam logic [3:0] ADDR_STENCIL_CTRL = 4'd3;
  localparam logic [3:0] ADDR_CLEAR_VALUE  = 4'd4;
  localparam logic [3:0] ADDR_COMMAND      = 4'd5;
  localparam logic [3:0] ADDR_STATUS       = 4'd6;

  logic [15:0] base_lo_q;
  logic [15:0] base_mid_q;
  logic [1:0]  base_hi_q;
  logic [1:0]  stencil_ctrl_q;
  logic [10:0] clear_value_q;
  logic        toggle_q;
  logic        request_q;
  logic [2:0]  code_q;
  logic        aborted_q;
  logic        bist_done_q;
  logic        bist_fail_q;
  logic        axi_error_q;
  logic [3:0]  bank_fail_q;
  logic        table_fail_q;

  logic        ack_sync;
  logic        open_sync;
  logic        running_sync;
  logic        error_sync;
  logic        busy;
  logic        config_write;
  logic        command_start;
  logic        command_one_hot;

  // --------------------------------------------------------------------------
  // Synchronizers from the core
  // --------------------------------------------------------------------------

  stc_sync #(
    .WIDTH (4)
  ) u_core_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     ({command_ack, core_open, core_running, error_request}),
    .q     ({ack_sync, open_sync, running_sync, error_sync})
  );

  // --------------------------------------------------------------------------
  // Register writes
  // --------------------------------------------------------------------------

  assign config_write    = reg_write & (reg_addr <= ADDR_CLEAR_VALUE);
  assign busy            = request_q | ack_sync | running_sync;
  assign command_one_hot = (reg_wdata == 16'h0001) | (reg_wdata == 16'h0002) | (reg_wdata == 16'h0004);
  assign command_start   = reg_write & (reg_addr == ADDR_COMMAND) & command_one_hot & !busy;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      base_lo_q      <= '0;
      base_mid_q     <= '0;
      base_hi_q      <= '0;
      stencil_ctrl_q <= 2'd3;
      clear_value_q  <= '0;
      toggle_q       <= 1'b0;
    end else begin
      if (reg_write) begin
        case (reg_addr)
          ADDR_BASE_LO:      base_lo_q      <= reg_wdata;
          ADDR_BASE_MID:     base_mid_q     <= reg_wdata;
          ADDR_BASE_HI:      base_hi_q      <= reg_wdata[1:0];
          ADDR_STENCIL_CTRL: stencil_ctrl_q <= reg_wdata[1:0];
          ADDR_CLEAR_VALUE:  clear_value_q  <= reg_wdata[10:0];
          default: begin
          end
        endcase
      end
      if (config_write) begin
        toggle_q <= !toggle_q;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Command request and result capture
  // --------------------------------------------------------------------------

  // Results are taken when the acknowledge answers the request. A command
  // seen running with no request, as after a ring reset, raises the request
  // with code 0, so that the core holds its acknowledge until the result has
  // been taken here; the core serves code 0 without running anything.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request_q    <= 1'b0;
      code_q       <= '0;
      aborted_q    <= 1'b0;
      bist_done_q  <= 1'b0;
      bist_fail_q  <= 1'b0;
      bank_fail_q  <= '0;
      table_fail_q <= 1'b0;
    end else begin
      if (command_start) begin
        request_q    <= 1'b1;
        code_q       <= reg_wdata[2:0];
        aborted_q    <= 1'b0;
        bist_done_q  <= 1'b0;
        bist_fail_q  <= 1'b0;
        bank_fail_q  <= '0;
        table_fail_q <= 1'b0;
      end else if (request_q && ack_sync) begin
        request_q <= 1'b0;
        {table_fail_q, bank_fail_q, bist_fail_q, bist_done_q, aborted_q} <= command_result;
      end else if (running_sync && !ack_sync) begin
        request_q <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // AXI error handshake
  // --------------------------------------------------------------------------

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      axi_error_q <= 1'b0;
      error_ack   <= 1'b0;
    end else begin
      error_ack <= error_sync;
      if (command_start) begin
        axi_error_q <= 1'b0;
      end else if (error_sync) begin
        axi_error_q <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register reads
  // --------------------------------------------------------------------------

  always_comb begin
    case (reg_addr)
      ADDR_BASE_LO:      reg_rdata = base_lo_q;
      ADDR_BASE_MID:     reg_rdata = base_mid_q;
      ADDR_BASE_HI:      reg_rdata = {14'd0, base_hi_q};
      ADDR_STENCIL_CTRL: reg_rdata = {14'd0, stencil_ctrl_q};
      ADDR_CLEAR_VALUE:  reg_rdata = {5'd0, clear_value_q};
      ADDR_COMMAND:      reg_rdata = {13'd0, request_q ? code_q : 3'd0};
      ADDR_STATUS:       reg_rdata = {5'd0, table_fail_q, bank_fail_q, axi_error_q, bist_fail_q,
                                      bist_done_q, aborted_q, busy, open_sync};
      default:           reg_rdata = '0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign base            = {base_hi_q, base_mid_q, base_lo_q};
  assign stencil_enable  = stencil_ctrl_q;
  assign clear_value     = clear_value_q;
  assign config_toggle   = toggle_q;
  assign command_request = request_q;
  assign command_code    = code_q;

endmodule
