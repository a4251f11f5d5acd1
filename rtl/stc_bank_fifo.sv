// ============================================================================
// stc_bank_fifo.sv    Bank input FIFO holding blocks until they leave P
// ============================================================================

module stc_bank_fifo #(
  parameter int WIDTH = 90,
  parameter int DEPTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Stage I
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  // Stage A
  input  logic             lookup_grant,
  output logic             lookup_valid,
  output logic [4:0]       lookup_set,

  // Stage B
  input  logic             block_advance,
  input  logic [6:0]       block_line,
  input  logic             block_ready,
  output logic             block_valid,
  output logic [11:0]      block_tile,
  output logic             block_writes,
  output logic [3:0]       way_used,

  // Fill writes
  input  logic             fill_write,
  input  logic [6:0]       fill_line,

  // Stage P
  input  logic             head_pass,
  output logic             head_waiting,
  output logic [WIDTH-1:0] head_data,
  output logic [6:0]       head_line,
  output logic             head_ready,
  output logic             empty
);

  // Entry: the write flag in the top bit, the tile's bits 13:2 at the bottom
  localparam int PTR_BITS = $clog2(DEPTH);

  logic [PTR_BITS:0]           write_ptr;
  logic [PTR_BITS:0]           lookup_ptr;
  logic [PTR_BITS:0]           block_ptr;
  logic [PTR_BITS:0]           head_ptr;
  logic [PTR_BITS-1:0]         block_index;
  logic [PTR_BITS-1:0]         head_index;
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0][6:0]       entry_line;
  logic [DEPTH-1:0]            looked_up;
  logic [DEPTH-1:0]            line_ready;
  logic [PTR_BITS-1:0]         lookup_index;

  assign lookup_index = lookup_ptr[PTR_BITS-1:0];
  assign block_index  = block_ptr[PTR_BITS-1:0];
  assign head_index   = head_ptr[PTR_BITS-1:0];

  assign lookup_valid = lookup_ptr != write_ptr;
  assign lookup_set   = entry[lookup_index][4:0];

  // Looked-up blocks wait between the head and B. With none waiting, the
  // head is the block in B.
  assign head_waiting = head_ptr != block_ptr;
  assign head_data    = entry[head_index];
  assign head_line    = entry_line[head_index];
  assign head_ready   = line_ready[head_index];
  assign empty        = head_ptr == write_ptr;

  // --------------------------------------------------------------------------
  // Stage B copy
  // --------------------------------------------------------------------------

  // Only the tile and the write flag, which the compare and the victim choice
  // need early in the cycle
  always_ff @(posedge clk) begin
    if (lookup_grant) begin
      block_tile   <= entry[lookup_index][11:0];
      block_writes <= entry[lookup_index][WIDTH-1];
    end
  end

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr   <= '0;
      lookup_ptr  <= '0;
      block_ptr   <= '0;
      head_ptr    <= '0;
      block_valid <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (lookup_grant) begin
        lookup_ptr <= lookup_ptr + 1'b1;
      end
      if (block_advance) begin
        block_ptr <= block_ptr + 1'b1;
      end
      if (head_pass) begin
        head_ptr <= head_ptr + 1'b1;
      end
      if (lookup_grant) begin
        block_valid <= 1'b1;
      end else if (block_advance) begin
        block_valid <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic             line_clk;
    logic [WIDTH-1:0] stored;
    logic [6:0]       line;

    stc_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & (write_ptr[PTR_BITS-1:0] == PTR_BITS'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    // Loaded in every cycle of B, so the compare's line stands when it leaves
    stc_clock_gate u_line_gate (
      .clk       (clk),
      .enable    (block_valid & (block_index == PTR_BITS'(i))),
      .scan_en   (scan_en),
      .gated_clk (line_clk)
    );

    always_ff @(posedge line_clk) begin
      line <= block_line;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        looked_up[i] <= 1'b0;
      end else if (head_pass & (head_index == PTR_BITS'(i))) begin
        looked_up[i] <= 1'b0;
      end else if (block_advance & (block_index == PTR_BITS'(i))) begin
        looked_up[i] <= 1'b1;
      end
    end

    // The line's state as B found it, then set by the fill write of the line
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        line_ready[i] <= 1'b0;
      end else if (block_valid & (block_index == PTR_BITS'(i))) begin
        line_ready[i] <= block_ready;
      end else if (fill_write & (line == fill_line)) begin
        line_ready[i] <= 1'b1;
      end
    end

    assign entry[i]      = stored;
    assign entry_line[i] = line;
  end

  // --------------------------------------------------------------------------
  // Ways of B's set used by waiting blocks
  // --------------------------------------------------------------------------

  logic [DEPTH-1:0][3:0] entry_way;

  for (genvar i = 0; i < DEPTH; i++) begin : g_match
    logic same_set;

    assign same_set = looked_up[i] & (entry_line[i][6:2] == block_tile[4:0]);

    for (genvar w = 0; w < 4; w++) begin : g_way
      assign entry_way[i][w] = same_set & (entry_line[i][1:0] == 2'(w));
    end
  end

  always_comb begin
    way_used = '0;
    for (int i = 0; i < DEPTH; i++) begin
      way_used = way_used | entry_way[i];
    end
  end

endmodule
