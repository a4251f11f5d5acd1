// ============================================================================
// stc_bank_fifo.sv    Bank input FIFO holding blocks until they hit
// ============================================================================

module stc_bank_fifo #(
  parameter int WIDTH = 88,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             lookup_advance,
  input  logic             retire,
  input  logic             release_block,
  output logic             lookup_valid,
  output logic [WIDTH-1:0] lookup_data,
  output logic             block_valid,
  output logic [WIDTH-1:0] block_data
);

  localparam int PTR_BITS = $clog2(DEPTH);

  logic [PTR_BITS:0]            write_ptr;
  logic [PTR_BITS:0]            retire_ptr;
  logic [PTR_BITS:0]            lookup_ptr;
  logic [DEPTH-1:0][WIDTH-1:0]  entry;
  logic                         block_clk;

  // An entry stays until its block leaves stage B on a hit. Stage A looks
  // up the entry after the block in B, so a released block is looked up again.
  assign lookup_valid = lookup_ptr != write_ptr;
  assign lookup_data  = entry[lookup_ptr[PTR_BITS-1:0]];

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr   <= '0;
      retire_ptr  <= '0;
      lookup_ptr  <= '0;
      block_valid <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (retire) begin
        retire_ptr <= retire_ptr + 1'b1;
      end
      if (release_block) begin
        lookup_ptr <= retire_ptr;
      end else if (lookup_advance) begin
        lookup_ptr <= lookup_ptr + 1'b1;
      end
      if (release_block) begin
        block_valid <= 1'b0;
      end else if (lookup_advance) begin
        block_valid <= 1'b1;
      end else if (retire) begin
        block_valid <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage B copy
  // --------------------------------------------------------------------------

  stc_clock_gate u_block_gate (
    .clk       (clk),
    .enable    (lookup_advance),
    .scan_en   (scan_en),
    .gated_clk (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_data <= lookup_data;
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    stc_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & (write_ptr[PTR_BITS-1:0] == PTR_BITS'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entry[i] = stored;
  end

endmodule
