// ============================================================================
// stc_bist.sv         March C- engine for all SRAMs of a level
// ============================================================================

module stc_bist #(
  parameter int ADDR_BITS = 7,
  parameter int MEMORIES  = 9
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  output logic                 busy,
  output logic                 done,
  output logic [MEMORIES-1:0]  fail,
  output logic                 bist_select,
  output logic [ADDR_BITS-1:0] bist_addr,
  output logic                 bist_ce,
  output logic                 bist_we,
  output logic                 bist_pattern,
  output logic                 bist_check,
  output logic                 bist_expect,
  input  logic [MEMORIES-1:0]  mismatch
);

  // The read and write elements spend two cycles on an address, the others
  // one. A read is compared in the next cycle, when bist_addr may already
  // hold the next address.
  //
  //   element  order  first  second
  //   0        up     w0     -
  //   1        up     r0     w1
  //   2        up     r1     w0
  //   3        down   r0     w1
  //   4        down   r1     w0
  //   5        up     r0     -

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic                 running;
  logic [2:0]           element;
  logic                 second;
  logic [ADDR_BITS-1:0] count;
  logic                 read_write;
  logic                 address_done;
  logic                 last_step;
  logic                 descending;
  logic                 op_read;
  logic                 op_write;
  logic                 read_expect;
  logic [1:0]           drain;
  logic                 start_run;

  assign start_run    = start & ~bist_select;
  assign read_write   = (element != 3'd0) & (element != LAST_ELEMENT);
  assign address_done = ~read_write | second;
  assign last_step    = running & address_done & (&count) & (element == LAST_ELEMENT);
  assign descending   = (element == 3'd3) | (element == 3'd4);
  assign op_read      = running & (read_write ? ~second : (element == LAST_ELEMENT));
  assign op_write     = running & (read_write ? second : (element == 3'd0));

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= 3'd0;
      second  <= 1'b0;
      count   <= '0;
    end else if (start_run) begin
      running <= 1'b1;
      element <= 3'd0;
      second  <= 1'b0;
      count   <= '0;
    end else if (running) begin
      second <= read_write & ~second;
      if (address_done) begin
        count <= count + 1'b1;
        if (&count) begin
          element <= element + 3'd1;
        end
      end
      if (last_step) begin
        running <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // SRAM controls
  // --------------------------------------------------------------------------

  // Registered, so that every SRAM pin in BIST mode is driven from a flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_addr    <= '0;
      bist_ce      <= 1'b0;
      bist_we      <= 1'b0;
      bist_pattern <= 1'b0;
      read_expect  <= 1'b0;
      bist_check   <= 1'b0;
      bist_expect  <= 1'b0;
    end else begin
      bist_addr    <= descending ? ~count : count;
      bist_ce      <= op_read | op_write;
      bist_we      <= op_write;
      bist_pattern <= element[0];
      read_expect  <= ~element[0];
      bist_check   <= bist_ce & ~bist_we;
      bist_expect  <= read_expect;
    end
  end

  // --------------------------------------------------------------------------
  // Select, result and status
  // --------------------------------------------------------------------------

  // The last compare lands two cycles after the last step
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain       <= 2'd0;
      done        <= 1'b0;
      bist_select <= 1'b0;
    end else begin
      drain <= {drain[0], last_step};
      done  <= drain[1];
      if (start_run) begin
        bist_select <= 1'b1;
      end else if (drain[1]) begin
        bist_select <= 1'b0;
      end
    end
  end

  // The fault bits have no reset. They cross to the ring qualified by a
  // level that a core reset drops, and they must hold while the ring can
  // still see that level high.
  always_ff @(posedge clk) begin
    if (start_run) begin
      fail <= '0;
    end else if (bist_check) begin
      fail <= fail | mismatch;
    end
  end

  assign busy = bist_select;

endmodule
