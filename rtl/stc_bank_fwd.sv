// ============================================================================
// stc_bank_fwd.sv     In-flight line tracking and forward select
// ============================================================================

module stc_bank_fwd #(
  parameter int PASSES  = 1,
  parameter int GROUPS  = 16,
  parameter int SOURCES = 3 + PASSES - 1
) (
  input  logic                                   clk,
  input  logic                                   scan_en,
  input  logic                                   block_valid,
  input  logic [11:0]                            block_tile,
  input  logic [1:0]                             block_quad,
  input  logic                                   c_valid,
  input  logic                                   d_valid,
  input  logic                                   d_pass,
  output logic                                   in_flight,
  output logic [GROUPS-1:0][SOURCES-1:0]         source_pick,
  output logic [GROUPS-1:0][2:0][PASSES-1:0]     lane_pick,
  output logic [GROUPS-1:0][1:0][PASSES-1:0]     merge_pick
);

  // Sources of the line in D. The second pass takes its own first-pass line,
  // and the lanes take the first three sources already cut to the quadrant.
  localparam int SOURCE_READ = 0;
  localparam int SOURCE_E    = 1;
  localparam int SOURCE_F    = 2;
  localparam int SOURCE_W    = SOURCES - 1;

  logic [11:0] c_tile;
  logic [1:0]  c_quad;
  logic        c_from_e;
  logic        c_from_f;
  logic [11:0] d_tile;
  logic        e_match;
  logic        f_match;
  logic        c_clk;
  logic        d_clk;
  logic        d_load;
  logic        d_second;

  // --------------------------------------------------------------------------
  // Match against lines in flight
  // --------------------------------------------------------------------------

  // The block that will sit in E when this block reaches D is in C with one
  // pass and in the first D cycle with two. The one for F is a stage later.
  if (PASSES == 1) begin : g_one_pass
    assign e_match  = c_valid & (c_tile == block_tile);
    assign f_match  = d_valid & (d_tile == block_tile);
    assign d_second = 1'b0;
  end else begin : g_two_pass
    assign e_match  = d_valid & ~d_pass & (d_tile == block_tile);
    assign f_match  = d_valid & d_pass & (d_tile == block_tile);
    assign d_second = d_valid & ~d_pass;
  end

  assign in_flight = e_match | f_match;

  // --------------------------------------------------------------------------
  // Stage C
  // --------------------------------------------------------------------------

  stc_clock_gate u_c_gate (
    .clk       (clk),
    .enable    (block_valid),
    .scan_en   (scan_en),
    .gated_clk (c_clk)
  );

  always_ff @(posedge c_clk) begin
    c_tile   <= block_tile;
    c_quad   <= block_quad;
    c_from_e <= e_match;
    c_from_f <= f_match & ~e_match;
  end

  // --------------------------------------------------------------------------
  // Stage D select registers, one copy per group
  // --------------------------------------------------------------------------

  assign d_load = c_valid | d_second;

  stc_clock_gate u_d_gate (
    .clk       (clk),
    .enable    (d_load),
    .scan_en   (scan_en),
    .gated_clk (d_clk)
  );

  always_ff @(posedge d_clk) begin
    if (!d_second) begin
      d_tile <= c_tile;
    end
  end

  logic [SOURCES-1:0] source_first;
  logic [SOURCES-1:0] source_second;

  always_comb begin
    source_first              = '0;
    source_first[SOURCE_READ] = ~c_from_e & ~c_from_f;
    source_first[SOURCE_E]    = c_from_e;
    source_first[SOURCE_F]    = c_from_f;
    source_second             = '0;
    source_second[SOURCE_W]   = 1'b1;
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [SOURCES-1:0] source_copy;

    // Kept apart in synthesis so that each copy drives one group only
    (* keep *)
    always_ff @(posedge d_clk) begin
      if (d_second) begin
        source_copy <= source_second;
      end else begin
        source_copy <= source_first;
      end
    end

    assign source_pick[g] = source_copy;

    // Bit h selects pass h of the lane source
    for (genvar s = 0; s < 3; s++) begin : g_lane_source
      logic [PASSES-1:0] lane_copy;

      (* keep *)
      always_ff @(posedge d_clk) begin
        if (d_second) begin
          lane_copy <= lane_copy << (PASSES - 1);
        end else begin
          lane_copy <= PASSES'(source_first[s]);
        end
      end

      assign lane_pick[g][s] = lane_copy;
    end

    // Bit h selects the lane results of pass h in quadrant {g % 2, q}
    for (genvar q = 0; q < 2; q++) begin : g_quad
      logic [PASSES-1:0] merge_copy;

      (* keep *)
      always_ff @(posedge d_clk) begin
        if (d_second) begin
          merge_copy <= merge_copy << (PASSES - 1);
        end else begin
          merge_copy <= PASSES'(c_quad == {1'(g % 2), 1'(q)});
        end
      end

      assign merge_pick[g][q] = merge_copy;
    end
  end

endmodule
