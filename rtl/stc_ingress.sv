// ============================================================================
// stc_ingress.sv      Request skid buffers, sequence numbers and credits
// ============================================================================

module stc_ingress
  import stc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset_sync_n,
  input  logic                                   scan_en,
  input  logic                                   open,
  input  logic [1:0]                             stencil_enable,

  // Request ports
  input  logic [1:0]                             req_valid,
  output logic [1:0]                             req_ready,
  input  logic [1:0][REQ_BITS-1:0]               req_data,

  // Blocks to the crossbar
  output logic [1:0]                             block_valid,
  output logic [1:0][SEQ_BITS+REQ_TAG_LSB-1:0]   block_data,
  input  logic [1:0]                             block_pop,

  // Tags to the reorder buffers
  output logic [1:0]                             tag_write,
  output logic [1:0][SEQ_BITS-1:0]               tag_seq,
  output logic [1:0][7:0]                        tag_value,

  input  logic [1:0]                             response_pop,
  output logic                                   idle
);

  localparam int FIELD_BITS = REQ_TAG_LSB;
  localparam int ENTRY_BITS = SEQ_BITS + FIELD_BITS;

  logic [1:0] port_idle;

  // --------------------------------------------------------------------------
  // Local reset
  // --------------------------------------------------------------------------

  // The unit's copy of the distribution register. The ready registers also
  // clear from the synchronizer one cycle ahead, so that no request is taken
  // in the cycle in which the unit is reset.
  logic rst_n;
  logic port_clear;

  always_ff @(posedge clk) begin
    rst_n <= reset_sync_n;
  end

  assign port_clear = !rst_n | !reset_sync_n;

  for (genvar port = 0; port < 2; port++) begin : g_port

    logic                  ready_q;
    logic                  accept;
    logic [SEQ_BITS-1:0]   seq_q;
    logic [SEQ_BITS:0]     outstanding_q;
    logic [SEQ_BITS:0]     outstanding_after_accept;
    logic [SEQ_BITS:0]     outstanding_next;
    logic [ENTRY_BITS-1:0] push_entry;

    logic                  head_valid_q;
    logic                  tail_valid_q;
    logic [ENTRY_BITS-1:0] head_q;
    logic [ENTRY_BITS-1:0] tail_q;
    logic                  head_take_tail;
    logic                  head_take_input;
    logic                  tail_take_input;
    logic                  head_valid_next;
    logic                  tail_valid_next;
    logic                  head_clk;
    logic                  tail_clk;

    logic                  tag_write_q;
    logic [SEQ_BITS-1:0]   tag_seq_q;
    logic [7:0]            tag_value_q;

    logic                  face_disabled;
    logic [FIELD_BITS-1:0] request;
    logic [2:0]            unused_reserved;

    assign accept     = req_valid[port] & ready_q;
    assign push_entry = {seq_q, request};

    // ------------------------------------------------------------------------
    // Face rewrite
    // ------------------------------------------------------------------------

    // A block whose face has its test disabled passes every covered pixel
    // and keeps the stored value, so it becomes ALWAYS with KEEP operations.
    // The rewrite is applied as the block enters the buffer.
    assign face_disabled = req_data[port][REQ_FACE] ? !stencil_enable[1] : !stencil_enable[0];

    always_comb begin
      request = req_data[port][FIELD_BITS-1:0];
      if (face_disabled) begin
        request[REQ_FUNC_LSB +: 3]     = FUNC_ALWAYS;
        request[REQ_SFAIL_LSB +: 3]    = OP_KEEP;
        request[REQ_ZFAIL_LSB +: 3]    = OP_KEEP;
        request[REQ_ZPASS_OP_LSB +: 3] = OP_KEEP;
      end
    end

    // ------------------------------------------------------------------------
    // Skid buffer
    // ------------------------------------------------------------------------

    assign head_take_tail  = (block_pop[port] | !head_valid_q) & tail_valid_q;
    assign head_take_input = (block_pop[port] | !head_valid_q) & !tail_valid_q & accept;
    assign tail_take_input = accept & !head_take_input;
    assign head_valid_next = head_take_tail | head_take_input | (head_valid_q & !block_pop[port]);
    assign tail_valid_next = tail_take_input | (tail_valid_q & !head_take_tail);

    assign outstanding_after_accept = outstanding_q + {{SEQ_BITS{1'b0}}, accept};
    assign outstanding_next         = response_pop[port] ? outstanding_after_accept - 1'b1 : outstanding_after_accept;

    // Ready is registered, so it is computed from the next buffer state. A
    // response taken in this cycle always leaves room for one more block, so
    // the late response handshake meets only the final OR.
    always_ff @(posedge clk) begin
      if (port_clear) begin
        ready_q <= 1'b0;
      end else begin
        ready_q <= open & !(head_valid_next & tail_valid_next)
                        & (response_pop[port] | (outstanding_after_accept < (SEQ_BITS+1)'(ROB_DEPTH)));
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid_q  <= 1'b0;
        tail_valid_q  <= 1'b0;
        seq_q         <= '0;
        outstanding_q <= '0;
      end else begin
        head_valid_q  <= head_valid_next;
        tail_valid_q  <= tail_valid_next;
        if (accept) begin
          seq_q <= seq_q + 1'b1;
        end
        outstanding_q <= outstanding_next;
      end
    end

    stc_clock_gate u_head_gate (
      .clk       (clk),
      .enable    (head_take_tail | head_take_input),
      .scan_en   (scan_en),
      .gated_clk (head_clk)
    );

    // The head takes the tail whenever it holds a block, so the crossbar's
    // grant reaches only the enables and not the data selects.
    always_ff @(posedge head_clk) begin
      head_q <= tail_valid_q ? tail_q : push_entry;
    end

    stc_clock_gate u_tail_gate (
      .clk       (clk),
      .enable    (tail_take_input),
      .scan_en   (scan_en),
      .gated_clk (tail_clk)
    );

    always_ff @(posedge tail_clk) begin
      tail_q <= push_entry;
    end

    // ------------------------------------------------------------------------
    // Tag capture
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tag_write_q <= 1'b0;
      end else begin
        tag_write_q <= accept;
      end
    end

    always_ff @(posedge clk) begin
      if (accept) begin
        tag_seq_q   <= seq_q;
        tag_value_q <= req_data[port][REQ_TAG_LSB +: 8];
      end
    end

    assign unused_reserved = req_data[port][REQ_BITS-1:REQ_TAG_LSB+8];

    // Outputs
    assign req_ready[port]   = ready_q;
    assign block_valid[port] = head_valid_q;
    assign block_data[port]  = head_q;
    assign tag_write[port]   = tag_write_q;
    assign tag_seq[port]     = tag_seq_q;
    assign tag_value[port]   = tag_value_q;
    assign port_idle[port]   = !ready_q & (outstanding_q == '0);

  end

  assign idle = &port_idle;

endmodule
