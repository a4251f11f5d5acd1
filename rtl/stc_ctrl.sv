// ============================================================================
// stc_ctrl.sv         Core-side sequencing of reset sweeps and commands
// ============================================================================

module stc_ctrl (
  input  logic        clk,
  input  logic        reset_sync_n,

  // Ring domain, synchronized or qualified here
  input  logic        ring_reset_n,
  input  logic [33:0] ring_base,
  input  logic [1:0]  ring_stencil_enable,
  input  logic [10:0] ring_clear_value,
  input  logic        ring_config_toggle,
  input  logic        command_request,
  input  logic [2:0]  command_code,
  output logic        command_ack,
  output logic        core_running,
  output logic [7:0]  command_result,
  output logic        core_open,
  output logic        error_request,
  input  logic        error_ack,

  // Configuration copy
  output logic [33:0] base,
  output logic [1:0]  stencil_enable,
  output logic [7:0]  clear_stencil,
  output logic [2:0]  clear_depth,

  // Port control and unit state
  output logic        open,
  output logic        link_up,
  input  logic        ingress_idle,
  input  logic        utt_idle,
  input  logic        axi_idle,
  input  logic        axi_error,

  // Table walks
  output logic        walk_sweep,
  output logic        walk_clear,
  output logic        walk_flush,
  input  logic        walk_done,

  // Bank commands
  output logic        bank_flush,
  output logic        bank_clear,
  output logic        bank_bist,
  input  logic [3:0]  bank_done,
  input  logic [3:0]  bank_bist_fail,

  // Table BIST
  output logic        bist_start,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [1:0]  bist_fail
);

  localparam logic [2:0] COMMAND_FLUSH = 3'b001;
  localparam logic [2:0] COMMAND_CLEAR = 3'b010;
  localparam logic [2:0] COMMAND_BIST  = 3'b100;

  // Result after a core reset, marked aborted
  localparam logic [7:0] RESULT_RESET  = 8'b0000_0001;

  // Cycles from a level change here to the east end's answer: two link
  // registers east, the unit's own register, three link registers west
  localparam logic [2:0] ROUND_TRIP    = 3'd6;

  typedef enum logic [3:0] {
    ST_SWEEP_START,
    ST_SWEEP,
    ST_COPY,
    ST_OPEN,
    ST_DRAIN,
    ST_FLUSH_BANKS,
    ST_FLUSH_TABLE,
    ST_FLUSH_WALK,
    ST_FLUSH_AXI,
    ST_CLEAR,
    ST_BIST,
    ST_BIST_SWEEP,
    ST_FINISH
  } state_t;

  state_t      state_q;
  logic [2:0]  code_q;
  logic        ack_q;
  logic        running_q;
  logic        open_q;
  logic        link_up_q;
  logic [7:0]  result_q;
  logic [3:0]  bank_done_q;
  logic        walk_done_q;
  logic        bist_done_q;
  logic        error_request_q;
  logic        walk_sweep_q;
  logic        walk_clear_q;
  logic        walk_flush_q;
  logic        bank_flush_q;
  logic        bank_clear_q;
  logic        bank_bist_q;
  logic        bist_start_q;

  logic        toggle_sync;
  logic        request_sync;
  logic        error_ack_sync;
  logic        ring_reset_sync_n;
  logic        last_toggle_q;
  logic        copy;
  logic        drained;

  logic [33:0] base_q;
  logic [1:0]  stencil_enable_q;
  logic [10:0] clear_value_q;
  logic        rst_n;
  logic        open_last_q;
  logic [2:0]  settle_q;
  logic        busy_start;
  logic        settled;

  // Local copy of the distribution register
  always_ff @(posedge clk) begin
    rst_n <= reset_sync_n;
  end

  // --------------------------------------------------------------------------
  // Synchronizers from the ring domain
  // --------------------------------------------------------------------------

  // Not reset with the core, so that the request and toggle levels are
  // already valid in the first cycle after a core reset.
  stc_sync #(
    .WIDTH (4)
  ) u_ring_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     ({ring_config_toggle, command_request, error_ack, ring_reset_n}),
    .q     ({toggle_sync, request_sync, error_ack_sync, ring_reset_sync_n})
  );

  // --------------------------------------------------------------------------
  // Configuration copy
  // --------------------------------------------------------------------------

  // The last-seen toggle follows the synchronized level during either reset,
  // so a ring reset alone copies nothing.
  assign copy = (state_q == ST_COPY)
              | (rst_n & ring_reset_sync_n & (toggle_sync != last_toggle_q));

  always_ff @(posedge clk) begin
    last_toggle_q <= toggle_sync;
  end

  always_ff @(posedge clk) begin
    if (copy) begin
      base_q           <= ring_base;
      stencil_enable_q <= ring_stencil_enable;
      clear_value_q    <= ring_clear_value;
    end
  end

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  // Settle count
  // Opening the ports, a table walk and the table BIST can make an east
  // unit busy, and its idle level shows that only a round trip later. Every
  // wait on an idle level of the east end therefore holds until a round
  // trip has passed since the last such change.
  assign busy_start = (open_q & !open_last_q) | walk_sweep_q | walk_clear_q | walk_flush_q | bist_start_q;
  assign settled    = (settle_q == 3'd0) & !busy_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_last_q <= 1'b0;
      settle_q    <= '0;
    end else begin
      open_last_q <= open_q;
      if (busy_start) begin
        settle_q <= ROUND_TRIP - 3'd1;
      end else if (settle_q != 3'd0) begin
        settle_q <= settle_q - 3'd1;
      end
    end
  end

  assign drained = ingress_idle & utt_idle & axi_idle & settled;

  // The ring takes the result while the acknowledge is high, so a core reset
  // loads the reset code only with the acknowledge low, together with its
  // rise, or while the ring is held in reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q      <= ST_SWEEP_START;
      code_q       <= '0;
      ack_q        <= 1'b1;
      running_q    <= 1'b0;
      open_q       <= 1'b0;
      link_up_q    <= 1'b0;
      if (!ack_q || !ring_reset_sync_n) begin
        result_q <= RESULT_RESET;
      end
      bank_done_q  <= '0;
      walk_done_q  <= 1'b0;
      bist_done_q  <= 1'b0;
      walk_sweep_q <= 1'b0;
      walk_clear_q <= 1'b0;
      walk_flush_q <= 1'b0;
      bank_flush_q <= 1'b0;
      bank_clear_q <= 1'b0;
      bank_bist_q  <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      walk_sweep_q <= 1'b0;
      walk_clear_q <= 1'b0;
      walk_flush_q <= 1'b0;
      bank_flush_q <= 1'b0;
      bank_clear_q <= 1'b0;
      bank_bist_q  <= 1'b0;
      bist_start_q <= 1'b0;

      bank_done_q <= bank_done_q | bank_done;
      if (walk_done) begin
        walk_done_q <= 1'b1;
      end
      if (bist_done) begin
        bist_done_q <= 1'b1;
      end

      // The acknowledge falls once the request is seen low. It starts high
      // after a core reset, so a request left standing ends without running.
      if (ack_q && !request_sync) begin
        ack_q <= 1'b0;
      end

      case (state_q)
        ST_SWEEP_START: begin
          walk_sweep_q <= 1'b1;
          state_q      <= ST_SWEEP;
        end

        ST_SWEEP: begin
          if (walk_done) begin
            state_q <= ST_COPY;
          end
        end

        ST_COPY: begin
          open_q    <= 1'b1;
          link_up_q <= 1'b1;
          state_q   <= ST_OPEN;
        end

        // A request with code 0 only asks for the last result
        ST_OPEN: begin
          if (request_sync && !ack_q && command_code == 3'd0) begin
            ack_q <= 1'b1;
          end else if (request_sync && !ack_q) begin
            code_q      <= command_code;
            running_q   <= 1'b1;
            open_q      <= 1'b0;
            result_q    <= '0;
            state_q     <= ST_DRAIN;
          end
        end

        ST_DRAIN: begin
          if (drained) begin
            bank_done_q <= '0;
            walk_done_q <= 1'b0;
            bist_done_q <= 1'b0;
            case (code_q)
              COMMAND_FLUSH: begin
                bank_flush_q <= 1'b1;
                state_q      <= ST_FLUSH_BANKS;
              end
              COMMAND_CLEAR: begin
                bank_clear_q <= 1'b1;
                walk_clear_q <= 1'b1;
                state_q      <= ST_CLEAR;
              end
              COMMAND_BIST: begin
                bank_bist_q  <= 1'b1;
                bist_start_q <= 1'b1;
                state_q      <= ST_BIST;
              end
              default: begin
                state_q <= ST_FINISH;
              end
            endcase
          end
        end

        // Flush writes back bank lines, then uniform tiles, and ends on the
        // last write response
        ST_FLUSH_BANKS: begin
          if (&bank_done_q) begin
            state_q <= ST_FLUSH_TABLE;
          end
        end

        ST_FLUSH_TABLE: begin
          if (utt_idle && settled) begin
            walk_flush_q <= 1'b1;
            state_q      <= ST_FLUSH_WALK;
          end
        end

        ST_FLUSH_WALK: begin
          if (walk_done_q) begin
            state_q <= ST_FLUSH_AXI;
          end
        end

        ST_FLUSH_AXI: begin
          if (axi_idle && settled) begin
            state_q <= ST_FINISH;
          end
        end

        ST_CLEAR: begin
          if ((&bank_done_q) && walk_done_q) begin
            state_q <= ST_FINISH;
          end
        end

        ST_BIST: begin
          if ((&bank_done_q) && bist_done_q && !bist_busy && settled) begin
            result_q     <= {|bist_fail, bank_bist_fail, (|bist_fail) | (|bank_bist_fail), 1'b1, 1'b0};
            walk_sweep_q <= 1'b1;
            walk_done_q  <= 1'b0;
            state_q      <= ST_BIST_SWEEP;
          end
        end

        ST_BIST_SWEEP: begin
          if (walk_done_q) begin
            state_q <= ST_FINISH;
          end
        end

        // The acknowledge answers a request. With none, the ring has been
        // reset and asks with code 0 if it saw the command running.
        default: begin
          ack_q     <= request_sync;
          running_q <= 1'b0;
          open_q    <= 1'b1;
          state_q   <= ST_OPEN;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // AXI error handshake
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_request_q <= 1'b0;
    end else begin
      if (error_ack_sync || !ring_reset_sync_n) begin
        error_request_q <= 1'b0;
      end else if (axi_error) begin
        error_request_q <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Result check
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  // The ring takes the result in any cycle of a high acknowledge, so a core
  // reset must leave it alone then, unless the ring is held in reset. Every
  // register starts unknown at power-up, so the check starts once a core
  // reset has ended.
  logic reset_seen   = 1'b0;
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      checks_armed <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!checks_armed)
    ack_q && ring_reset_sync_n |=> $stable(result_q));
`endif

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign command_ack    = ack_q;
  assign core_running   = running_q;
  assign command_result = result_q;
  assign core_open      = open_q;
  assign error_request  = error_request_q;

  assign base           = base_q;
  assign stencil_enable = stencil_enable_q;
  assign clear_stencil  = clear_value_q[7:0];
  assign clear_depth    = clear_value_q[10:8];

  assign open           = open_q;
  assign link_up        = link_up_q;

  assign walk_sweep     = walk_sweep_q;
  assign walk_clear     = walk_clear_q;
  assign walk_flush     = walk_flush_q;
  assign bank_flush     = bank_flush_q;
  assign bank_clear     = bank_clear_q;
  assign bank_bist      = bank_bist_q;
  assign bist_start     = bist_start_q;

endmodule
