// ============================================================================
// stc_handshake_slice.sv  Two-entry register slice with handshake
// ============================================================================

module stc_handshake_slice #(
  parameter int WIDTH = 256
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             ready_q;
  logic             head_valid_q;
  logic             tail_valid_q;
  logic [WIDTH-1:0] head_q;
  logic [WIDTH-1:0] tail_q;
  logic             accept;
  logic             pop;
  logic             head_free;
  logic             head_load;
  logic             tail_load;
  logic             head_valid_next;
  logic             tail_valid_next;
  logic             head_clk;
  logic             tail_clk;

  // Entry control
  assign accept          = in_valid & ready_q;
  assign pop             = head_valid_q & out_ready;
  assign head_free       = pop | !head_valid_q;
  assign head_load       = head_free & (tail_valid_q | accept);
  assign tail_load       = accept & !(head_free & !tail_valid_q);
  assign head_valid_next = head_load | (head_valid_q & !pop);
  assign tail_valid_next = tail_load | (tail_valid_q & !head_free);

  // The ready is the registered free space, so the far side's handshake
  // reaches only the enables and valid bits of this slice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q      <= 1'b0;
      head_valid_q <= 1'b0;
      tail_valid_q <= 1'b0;
    end else begin
      ready_q      <= !(head_valid_next & tail_valid_next);
      head_valid_q <= head_valid_next;
      tail_valid_q <= tail_valid_next;
    end
  end

  // Head entry, taking the tail whenever it holds an item
  stc_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= tail_valid_q ? tail_q : in_data;
  end

  // Tail entry
  stc_clock_gate u_tail_gate (
    .clk       (clk),
    .enable    (tail_load),
    .scan_en   (scan_en),
    .gated_clk (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_q <= in_data;
  end

  assign in_ready  = ready_q;
  assign out_valid = head_valid_q;
  assign out_data  = head_q;

endmodule
