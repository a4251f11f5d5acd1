// ============================================================================
// stc_return.sv       Reorder buffers and response ports
// ============================================================================

module stc_return
  import stc_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_sync_n,
  input  logic                          scan_en,

  // Tags from the ingress
  input  logic [1:0]                    tag_write,
  input  logic [1:0][SEQ_BITS-1:0]      tag_seq,
  input  logic [1:0][7:0]               tag_value,

  // Bank return links
  input  logic [3:0]                    bank_valid,
  input  logic [3:0][BANK_OUT_BITS-1:0] bank_data,

  // Response ports
  output logic [1:0]                    rsp_valid,
  input  logic [1:0]                    rsp_ready,
  output logic [1:0][RSP_BITS-1:0]      rsp_data,
  output logic [1:0]                    response_pop
);

  localparam int PASS_BITS = BLOCK_PIXELS;
  localparam int PORT_BIT  = PASS_BITS;
  localparam int SEQ_LSB   = PASS_BITS + 1;

  logic [3:0]                bank_port;
  logic [SEQ_BITS-1:0]       bank_seq  [4];
  logic [PASS_BITS-1:0]      bank_pass [4];

  // --------------------------------------------------------------------------
  // Local reset
  // --------------------------------------------------------------------------

  // The unit's copy of the distribution register. The response valid
  // registers also clear from the synchronizer one cycle ahead, so that no
  // response is offered in the cycle in which the unit is reset.
  logic rst_n;
  logic port_clear;

  always_ff @(posedge clk) begin
    rst_n <= reset_sync_n;
  end

  assign port_clear = !rst_n | !reset_sync_n;

  for (genvar bank = 0; bank < 4; bank++) begin : g_field
    assign bank_port[bank] = bank_data[bank][PORT_BIT];
    assign bank_seq[bank]  = bank_data[bank][SEQ_LSB +: SEQ_BITS];
    assign bank_pass[bank] = bank_data[bank][PASS_BITS-1:0];
  end

  for (genvar port = 0; port < 2; port++) begin : g_port

    logic [3:0]                arrive;
    logic [3:0]                at_head;
    logic [PASS_BITS-1:0]      head_pass_in;
    logic [ROB_DEPTH-1:0]      done_q;
    logic [ROB_DEPTH-1:0]      head_q;
    logic [SEQ_BITS-1:0]       head_seq_q;
    logic                      out_valid_q;
    logic                      spare_valid_q;
    logic [RSP_BITS-1:0]       out_data_q;
    logic [RSP_BITS-1:0]       spare_data_q;
    logic                      pop;
    logic                      out_free;
    logic                      out_load;
    logic                      spare_load;
    logic                      out_valid_next;
    logic                      spare_valid_next;
    logic                      out_clk;
    logic                      spare_clk;
    logic [RSP_BITS-1:0]       head_entry;
    logic                      head_done;
    logic                      head_ready;
    logic                      load;
    logic [PASS_BITS-1:0]      stored_pass;
    logic [7:0]                stored_tag;
    logic [PASS_BITS-1:0]      head_pass;
    logic [ROB_DEPTH-1:0]      pass_write;
    logic [PASS_BITS-1:0]      pass_mem [ROB_DEPTH];
    logic [7:0]                tag_mem  [ROB_DEPTH];

    // ------------------------------------------------------------------------
    // Returns of this port
    // ------------------------------------------------------------------------

    for (genvar bank = 0; bank < 4; bank++) begin : g_arrive
      assign arrive[bank]  = bank_valid[bank] & (bank_port[bank] == port);
      assign at_head[bank] = arrive[bank] & (bank_seq[bank] == head_seq_q);
    end

    always_comb begin
      head_pass_in = '0;
      for (int bank = 0; bank < 4; bank++) begin
        head_pass_in = head_pass_in | ({PASS_BITS{at_head[bank]}} & bank_pass[bank]);
      end
    end

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------

    for (genvar entry = 0; entry < ROB_DEPTH; entry++) begin : g_entry

      logic [3:0]           hit;
      logic [PASS_BITS-1:0] pass_in;
      logic                 pass_clk;
      logic                 tag_load;
      logic                 tag_clk;
      logic [PASS_BITS-1:0] pass_q;
      logic [7:0]           tag_q;

      for (genvar bank = 0; bank < 4; bank++) begin : g_hit
        assign hit[bank] = arrive[bank] & (bank_seq[bank] == SEQ_BITS'(entry));
      end

      // Sequence numbers of one port are unique, so at most one bank hits
      always_comb begin
        pass_in = '0;
        for (int bank = 0; bank < 4; bank++) begin
          pass_in = pass_in | ({PASS_BITS{hit[bank]}} & bank_pass[bank]);
        end
      end

      assign pass_write[entry] = |hit;
      assign tag_load          = tag_write[port] & (tag_seq[port] == SEQ_BITS'(entry));

      stc_clock_gate u_pass_gate (
        .clk       (clk),
        .enable    (pass_write[entry]),
        .scan_en   (scan_en),
        .gated_clk (pass_clk)
      );

      always_ff @(posedge pass_clk) begin
        pass_q <= pass_in;
      end

      stc_clock_gate u_tag_gate (
        .clk       (clk),
        .enable    (tag_load),
        .scan_en   (scan_en),
        .gated_clk (tag_clk)
      );

      always_ff @(posedge tag_clk) begin
        tag_q <= tag_value[port];
      end

      assign pass_mem[entry] = pass_q;
      assign tag_mem[entry]  = tag_q;

    end

    // ------------------------------------------------------------------------
    // In-order output
    // ------------------------------------------------------------------------

    // The head pointer is one-hot, so the head entry is read through one
    // AND-OR level per bit instead of a 64-way multiplexer. Its binary copy
    // serves only the compare with the returning sequence numbers.
    always_comb begin
      stored_pass = '0;
      stored_tag  = '0;
      head_done   = 1'b0;
      for (int entry = 0; entry < ROB_DEPTH; entry++) begin
        stored_pass = stored_pass | ({PASS_BITS{head_q[entry]}} & pass_mem[entry]);
        stored_tag  = stored_tag | ({8{head_q[entry]}} & tag_mem[entry]);
        head_done   = head_done | (head_q[entry] & done_q[entry]);
      end
    end

    // The head entry leaves the buffer whenever the spare register is free,
    // so rsp_ready reaches only the output enables and valid bits. A return
    // for the head entry goes straight to the output.
    assign head_ready = head_done | (|at_head);
    assign load       = head_ready & !spare_valid_q;
    assign head_pass  = head_done ? stored_pass : head_pass_in;
    assign head_entry = {stored_tag, head_pass};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        done_q     <= '0;
        head_q     <= ROB_DEPTH'(1);
        head_seq_q <= '0;
      end else begin
        for (int entry = 0; entry < ROB_DEPTH; entry++) begin
          if (load && head_q[entry]) begin
            done_q[entry] <= 1'b0;
          end else if (pass_write[entry]) begin
            done_q[entry] <= 1'b1;
          end
        end
        if (load) begin
          head_q     <= {head_q[ROB_DEPTH-2:0], head_q[ROB_DEPTH-1]};
          head_seq_q <= head_seq_q + 1'b1;
        end
      end
    end

    // Output register and spare
    assign pop              = out_valid_q & rsp_ready[port];
    assign out_free         = pop | !out_valid_q;
    assign out_load         = out_free & (spare_valid_q | load);
    assign spare_load       = load & !out_free;
    assign out_valid_next   = out_load | (out_valid_q & !pop);
    assign spare_valid_next = spare_load | (spare_valid_q & !out_free);

    always_ff @(posedge clk) begin
      if (port_clear) begin
        out_valid_q <= 1'b0;
      end else begin
        out_valid_q <= out_valid_next;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        spare_valid_q <= 1'b0;
      end else begin
        spare_valid_q <= spare_valid_next;
      end
    end

    stc_clock_gate u_out_gate (
      .clk       (clk),
      .enable    (out_load),
      .scan_en   (scan_en),
      .gated_clk (out_clk)
    );

    always_ff @(posedge out_clk) begin
      out_data_q <= spare_valid_q ? spare_data_q : head_entry;
    end

    stc_clock_gate u_spare_gate (
      .clk       (clk),
      .enable    (spare_load),
      .scan_en   (scan_en),
      .gated_clk (spare_clk)
    );

    always_ff @(posedge spare_clk) begin
      spare_data_q <= head_entry;
    end

    // The ingress counts a response in the cycle in which it is taken
    assign rsp_valid[port]    = out_valid_q;
    assign rsp_data[port]     = out_data_q;
    assign response_pop[port] = pop;

  end

endmodule
