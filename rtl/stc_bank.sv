// ============================================================================
// stc_bank.sv         Bank partition: tags, planes and pixel pipeline
// ============================================================================

module stc_bank #(
  parameter int LANES = stc_pkg::LANES
) (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic [1:0]   bank_id,

  // Blocks and pass masks
  input  logic         in_valid,
  input  logic [89:0]  in_data,
  output logic         in_credit,
  output logic         out_valid,
  output logic [22:0]  out_data,

  // Table link
  output logic         tbl_req_valid,
  input  logic         tbl_req_ready,
  output logic [34:0]  tbl_req_data,
  input  logic         tbl_rsp_valid,
  input  logic [8:0]   tbl_rsp_data,

  // Fill and eviction
  input  logic         fill_valid,
  input  logic [255:0] fill_data,
  output logic         fill_credit,
  output logic         evict_valid,
  input  logic         evict_ready,
  output logic [255:0] evict_data,

  // Commands
  input  logic         ctl_flush,
  input  logic         ctl_clear,
  input  logic         ctl_bist,
  output logic         ctl_done,
  output logic         bist_fail,

  // Ring
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  // Scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [stc_pkg::BANK_SCAN_CHAINS-1:0] scan_in,
  output logic [stc_pkg::BANK_SCAN_CHAINS-1:0] scan_out
);

  localparam int PLANES  = stc_pkg::PLANES;
  localparam int PIXELS  = stc_pkg::TILE_PIXELS;
  localparam int BLOCK   = stc_pkg::BLOCK_PIXELS;
  localparam int PASSES  = (LANES >= BLOCK) ? 1 : 2;
  localparam int SOURCES = 2 + PASSES;
  localparam int GROUPS  = 2 * PLANES;

  // Bank input word, most significant field first
  typedef struct packed {
    logic [5:0]  seq;
    logic        port;
    logic [2:0]  op_zpass;
    logic [2:0]  op_zfail;
    logic [2:0]  op_sfail;
    logic [2:0]  func;
    logic [7:0]  wmask;
    logic [7:0]  cmask;
    logic [7:0]  ref_value;
    logic        face;
    logic [15:0] zpass;
    logic [15:0] coverage;
    logic [1:0]  quad;
    logic [11:0] tile;
  } input_t;

  // FIFO entry: the write flag on top, which B needs for the dirty bit, and
  // the tile at the bottom. The face is applied by the ingress and dropped.
  typedef struct packed {
    logic        writes;
    logic [5:0]  seq;
    logic        port;
    logic [2:0]  op_zpass;
    logic [2:0]  op_zfail;
    logic [2:0]  op_sfail;
    logic [2:0]  func;
    logic [7:0]  wmask;
    logic [7:0]  cmask;
    logic [7:0]  ref_value;
    logic [15:0] zpass;
    logic [15:0] coverage;
    logic [1:0]  quad;
    logic [11:0] tile;
  } block_t;

  // Pixel operands carried from C to D
  typedef struct packed {
    logic [5:0]  seq;
    logic        port;
    logic [2:0]  op_zpass;
    logic [2:0]  op_zfail;
    logic [2:0]  op_sfail;
    logic [2:0]  func;
    logic [7:0]  wmask;
    logic [7:0]  cmask;
    logic [7:0]  ref_value;
    logic [15:0] zpass;
    logic [15:0] coverage;
    logic [1:0]  quad;
    logic [6:0]  line;
    logic        writes;
  } operands_t;

  typedef logic [PLANES-1:0][BLOCK-1:0] quad_t;

  typedef logic [PLANES-1:0][PIXELS-1:0] line_t;

  // ==========================================================================
  // Input FIFO
  // ==========================================================================

  input_t      in_block;
  block_t      push_block;
  block_t      head_block;
  logic        head_waiting;
  logic [6:0]  head_entry_line;
  logic        lookup_valid;
  logic [4:0]  lookup_set;
  logic        lookup_grant;
  logic        b_valid;
  logic [11:0] b_tile;
  logic        b_writes;
  logic        b_advance;
  logic [6:0]  b_line;
  logic        b_ready;
  logic        head_ready;
  logic [3:0]  fifo_way_used;
  logic        fill_write;
  logic [6:0]  fill_line;
  logic        p_pass;
  logic        fifo_empty;

  assign in_block = in_data;

  always_comb begin
    push_block.writes    = (|in_block.coverage) & (|in_block.wmask);
    push_block.seq       = in_block.seq;
    push_block.port      = in_block.port;
    push_block.op_zpass  = in_block.op_zpass;
    push_block.op_zfail  = in_block.op_zfail;
    push_block.op_sfail  = in_block.op_sfail;
    push_block.func      = in_block.func;
    push_block.wmask     = in_block.wmask;
    push_block.cmask     = in_block.cmask;
    push_block.ref_value = in_block.ref_value;
    push_block.zpass     = in_block.zpass;
    push_block.coverage  = in_block.coverage;
    push_block.quad      = in_block.quad;
    push_block.tile      = in_block.tile;
  end

  stc_bank_fifo #(
    .WIDTH ($bits(block_t)),
    .DEPTH (stc_pkg::BANK_FIFO_DEPTH)
  ) u_fifo (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .push          (in_valid),
    .push_data     (push_block),
    .lookup_grant  (lookup_grant),
    .lookup_valid  (lookup_valid),
    .lookup_set    (lookup_set),
    .block_advance (b_advance),
    .block_line    (b_line),
    .block_ready   (b_ready),
    .block_valid   (b_valid),
    .block_tile    (b_tile),
    .block_writes  (b_writes),
    .way_used      (fifo_way_used),
    .fill_write    (fill_write),
    .fill_line     (fill_line),
    .head_pass     (p_pass),
    .head_waiting  (head_waiting),
    .head_data     (head_block),
    .head_line     (head_entry_line),
    .head_ready    (head_ready),
    .empty         (fifo_empty)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_credit <= 1'b0;
    end else begin
      in_credit <= p_pass;
    end
  end

  // ==========================================================================
  // Stages A and B
  // ==========================================================================

  logic        front_enable;
  logic        hit;
  logic [1:0]  hit_way;
  logic        allocate;
  logic [1:0]  victim_way;
  logic [6:0]  victim_tag;
  logic        victim_dirty;
  logic [3:0]  way_busy;
  logic [3:0]  stage_way_used;
  logic [3:0]  filling_way;
  logic        evict_full;
  logic        miss_full;
  logic        c_valid;
  logic        d_valid;
  logic        d_pass;
  logic        e_valid;
  logic        e_write;
  logic [6:0]  e_line_index;

  // Flush access and sweep
  logic        miss_tag_ce;
  logic        miss_tag_we;
  logic [4:0]  miss_tag_set;
  logic [45:0] tag_rdata;
  logic        sweep_start;
  logic        sweep_busy;

  // BIST controls
  logic        bist_select;
  logic [6:0]  bist_addr;
  logic        bist_ce;
  logic        bist_we;
  logic        bist_pattern;
  logic        bist_check;
  logic        bist_expect;
  logic [8:0]  bist_mismatch;

  operands_t   c_operands;
  operands_t   d_operands;

  assign b_line = {b_tile[4:0], hit ? hit_way : victim_way};

  // A way is in use while blocks wait for it or pass C to E, or while it fills
  for (genvar w = 0; w < 4; w++) begin : g_stage_way
    logic [6:0] way_line;

    assign way_line          = {b_tile[4:0], 2'(w)};
    assign stage_way_used[w] = (c_valid & (c_operands.line == way_line)) |
                               (d_valid & (d_operands.line == way_line)) |
                               (e_valid & (e_line_index == way_line));
  end

  assign way_busy = fifo_way_used | stage_way_used | filling_way;

  stc_bank_tag u_tag (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .lookup_enable (lookup_valid & front_enable),
    .lookup_set    (lookup_set),
    .lookup_grant  (lookup_grant),
    .block_valid   (b_valid),
    .block_tile    (b_tile),
    .block_writes  (b_writes),
    .way_busy      (way_busy),
    .evict_full    (evict_full),
    .miss_full     (miss_full),
    .hit           (hit),
    .hit_way       (hit_way),
    .allocate      (allocate),
    .block_advance (b_advance),
    .victim_way    (victim_way),
    .victim_tag    (victim_tag),
    .victim_dirty  (victim_dirty),
    .access_ce     (miss_tag_ce),
    .access_we     (miss_tag_we),
    .access_set    (miss_tag_set),
    .access_rdata  (tag_rdata),
    .sweep_start   (sweep_start),
    .sweep_busy    (sweep_busy),
    .bist_select   (bist_select),
    .bist_addr     (bist_addr),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_pattern  (bist_pattern),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .mismatch      (bist_mismatch[8])
  );

  // ==========================================================================
  // Stage P
  // ==========================================================================

  logic       p_valid;
  logic       p_free;
  logic [6:0] p_line;
  logic       p_ready;
  logic       p_hold;
  logic       p_read;
  logic       hit_filling;
  logic       in_flight;
  logic       lane_busy;

  // With no looked-up block waiting, the block in B is in P. Its read goes
  // out before the compare has settled and is dropped after a miss or on a
  // line that is still filling.
  assign p_valid     = head_waiting | b_valid;
  assign p_line      = head_waiting ? head_entry_line : {b_tile[4:0], hit_way};
  assign hit_filling = filling_way[hit_way];
  assign p_ready     = head_waiting ? head_ready : (hit & ~hit_filling);
  assign lane_busy   = (PASSES > 1) & c_valid;

  assign p_free      = p_valid & ~p_hold & ~lane_busy;
  assign p_pass      = p_free & p_ready & (in_flight | ~e_write);
  assign p_read      = p_free & ~(head_waiting & ~head_ready) & ~in_flight & ~e_write;

  // A fill write of the hit line in B's own cycle makes it ready as well,
  // since the block has not yet joined the waiting entries that it updates
  assign b_ready = hit & (~hit_filling | (fill_write & (fill_line == {b_tile[4:0], hit_way})));

  logic [GROUPS-1:0][SOURCES-1:0]     source_pick;
  logic [GROUPS-1:0][2:0][PASSES-1:0] lane_pick;
  logic [GROUPS-1:0][1:0][PASSES-1:0] merge_pick;

  stc_bank_fwd #(
    .PASSES  (PASSES),
    .GROUPS  (GROUPS),
    .SOURCES (SOURCES)
  ) u_fwd (
    .clk           (clk),
    .scan_en       (scan_en),
    .block_valid   (p_valid),
    .block_tile    (head_block.tile),
    .block_quad    (head_block.quad),
    .c_valid       (c_valid),
    .d_valid       (d_valid),
    .d_pass        (d_pass),
    .in_flight     (in_flight),
    .source_pick   (source_pick),
    .lane_pick     (lane_pick),
    .merge_pick    (merge_pick)
  );

  // ==========================================================================
  // Stage C
  // ==========================================================================

  logic      c_read;
  line_t     c_line;
  line_t     plane_rdata;
  logic      c_clk;
  logic      c_line_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= p_pass;
    end
  end

  stc_clock_gate u_c_gate (
    .clk       (clk),
    .enable    (p_valid),
    .scan_en   (scan_en),
    .gated_clk (c_clk)
  );

  always_ff @(posedge c_clk) begin
    c_operands.seq       <= head_block.seq;
    c_operands.port      <= head_block.port;
    c_operands.op_zpass  <= head_block.op_zpass;
    c_operands.op_zfail  <= head_block.op_zfail;
    c_operands.op_sfail  <= head_block.op_sfail;
    c_operands.func      <= head_block.func;
    c_operands.wmask     <= head_block.wmask;
    c_operands.cmask     <= head_block.cmask;
    c_operands.ref_value <= head_block.ref_value;
    c_operands.zpass     <= head_block.zpass;
    c_operands.coverage  <= head_block.coverage;
    c_operands.quad      <= head_block.quad;
    c_operands.line      <= p_line;
    c_operands.writes    <= head_block.writes;
    c_read               <= ~in_flight;
  end

  stc_clock_gate u_c_line_gate (
    .clk       (clk),
    .enable    (c_valid & c_read),
    .scan_en   (scan_en),
    .gated_clk (c_line_clk)
  );

  always_ff @(posedge c_line_clk) begin
    c_line <= plane_rdata;
  end

  // ==========================================================================
  // Quadrant registers
  // ==========================================================================

  // The lanes read the quadrant of the block in D from registers filled a
  // cycle earlier, so that no quadrant select sits in the loop through E.
  line_t      e_line;
  line_t      f_line;
  quad_t      c_quad_line;
  quad_t      e_quad_line;
  quad_t      f_quad_line;
  quad_t      c_quad_next;
  quad_t      f_quad_next;
  logic [3:0] c_quad_select;
  logic       c_quad_clk;
  logic       f_quad_clk;

  for (genvar q = 0; q < 4; q++) begin : g_quad_select
    assign c_quad_select[q] = c_operands.quad == 2'(q);
  end

  for (genvar k = 0; k < PLANES; k++) begin : g_quad_plane
    for (genvar n = 0; n < BLOCK; n++) begin : g_quad_pixel
      localparam int P0 = 8 * (n / 4) + (n % 4);
      localparam int P1 = P0 + 4;
      localparam int P2 = P0 + 32;
      localparam int P3 = P0 + 36;

      assign c_quad_next[k][n] = |(c_quad_select & {plane_rdata[k][P3], plane_rdata[k][P2],
                                                    plane_rdata[k][P1], plane_rdata[k][P0]});
      assign f_quad_next[k][n] = |(c_quad_select & {e_line[k][P3], e_line[k][P2],
                                                    e_line[k][P1], e_line[k][P0]});
    end
  end

  stc_clock_gate u_c_quad_gate (
    .clk       (clk),
    .enable    (c_valid & c_read),
    .scan_en   (scan_en),
    .gated_clk (c_quad_clk)
  );

  always_ff @(posedge c_quad_clk) begin
    c_quad_line <= c_quad_next;
  end

  // F holds the line now in E when the block in C reaches D
  stc_clock_gate u_f_quad_gate (
    .clk       (clk),
    .enable    (c_valid),
    .scan_en   (scan_en),
    .gated_clk (f_quad_clk)
  );

  always_ff @(posedge f_quad_clk) begin
    f_quad_line <= f_quad_next;
  end

  // ==========================================================================
  // Stage D
  // ==========================================================================

  logic      d_done;
  logic      d_clk;
  line_t     forward_line;
  line_t     merged_line;
  quad_t     e_quad_next;

  logic [LANES-1:0][7:0] lane_stored;
  logic [LANES-1:0][7:0] lane_result;
  logic [LANES-1:0]      lane_covered;
  logic [LANES-1:0]      lane_zpass;
  logic [LANES-1:0]      lane_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_pass  <= 1'b0;
    end else if (c_valid) begin
      d_valid <= 1'b1;
      d_pass  <= 1'b0;
    end else if (d_valid & ~d_done) begin
      d_pass <= 1'b1;
    end else begin
      d_valid <= 1'b0;
      d_pass  <= 1'b0;
    end
  end

  assign d_done = d_valid & ((PASSES == 1) | d_pass);

  stc_clock_gate u_d_gate (
    .clk       (clk),
    .enable    (c_valid),
    .scan_en   (scan_en),
    .gated_clk (d_clk)
  );

  always_ff @(posedge d_clk) begin
    d_operands <= c_operands;
  end

  // Forward mux of the whole line, one select copy per plane half
  line_t [SOURCES-1:0] source_line;

  assign source_line[0] = c_line;
  assign source_line[1] = e_line;
  assign source_line[2] = f_line;

  for (genvar k = 0; k < PLANES; k++) begin : g_fwd_plane
    for (genvar p = 0; p < PIXELS; p++) begin : g_fwd_pixel
      localparam int G = 2 * k + p / 32;

      logic [SOURCES-1:0] terms;

      for (genvar s = 0; s < SOURCES; s++) begin : g_source
        assign terms[s] = source_pick[G][s] & source_line[s][k][p];
      end

      assign forward_line[k][p] = |terms;
    end
  end

  // Lanes
  quad_t [2:0] quad_source;

  assign quad_source[0] = c_quad_line;
  assign quad_source[1] = e_quad_line;
  assign quad_source[2] = f_quad_line;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    localparam int FIRST  = i;
    localparam int SECOND = LANES + i;

    for (genvar k = 0; k < PLANES; k++) begin : g_extract
      localparam int G = 2 * k + i % 2;

      logic [3*PASSES-1:0] terms;

      for (genvar s = 0; s < 3; s++) begin : g_source
        for (genvar h = 0; h < PASSES; h++) begin : g_pass
          localparam int N = h * LANES + i;

          if (N < BLOCK) begin : g_term
            assign terms[PASSES*s + h] = lane_pick[G][s][h] & quad_source[s][k][N];
          end else begin : g_none
            assign terms[PASSES*s + h] = 1'b0;
          end
        end
      end

      assign lane_stored[i][k] = |terms;
    end

    if (PASSES == 1 || SECOND >= BLOCK) begin : g_first_only
      assign lane_covered[i] = (PASSES == 1 || !d_pass) & d_operands.coverage[FIRST];
      assign lane_zpass[i]   = d_operands.zpass[FIRST];
    end else begin : g_both
      assign lane_covered[i] = d_pass ? d_operands.coverage[SECOND] : d_operands.coverage[FIRST];
      assign lane_zpass[i]   = d_pass ? d_operands.zpass[SECOND] : d_operands.zpass[FIRST];
    end

    stc_pixel_lane u_lane (
      .covered   (lane_covered[i]),
      .zpass     (lane_zpass[i]),
      .stored    (lane_stored[i]),
      .ref_value (d_operands.ref_value),
      .cmask     (d_operands.cmask),
      .wmask     (d_operands.wmask),
      .func      (d_operands.func),
      .op_sfail  (d_operands.op_sfail),
      .op_zfail  (d_operands.op_zfail),
      .op_zpass  (d_operands.op_zpass),
      .result    (lane_result[i]),
      .pass      (lane_pass[i])
    );
  end

  // Merge the lane results into the line
  for (genvar k = 0; k < PLANES; k++) begin : g_merge_plane
    for (genvar p = 0; p < PIXELS; p++) begin : g_merge_pixel
      localparam int Q = 2 * (p / 32) + (p % 8) / 4;
      localparam int N = 4 * ((p / 8) % 4) + (p % 4);
      localparam int H = N / LANES;
      localparam int I = N - H * LANES;

      assign merged_line[k][p] = merge_pick[2*k + Q/2][Q%2][H] ? lane_result[I][k] : forward_line[k][p];
    end
  end

  // Quadrant of the merged line for the block now in C. Results of this
  // cycle's lanes bypass the merge, the rest comes from the forward mux.
  logic same_quad;

  assign same_quad = c_operands.quad == d_operands.quad;

  for (genvar k = 0; k < PLANES; k++) begin : g_next_plane
    for (genvar n = 0; n < BLOCK; n++) begin : g_next_pixel
      localparam int H  = n / LANES;
      localparam int I  = n - H * LANES;
      localparam int P0 = 8 * (n / 4) + (n % 4);
      localparam int P1 = P0 + 4;
      localparam int P2 = P0 + 32;
      localparam int P3 = P0 + 36;

      logic extract;
      logic take;

      assign extract = |(c_quad_select & {forward_line[k][P3], forward_line[k][P2],
                                          forward_line[k][P1], forward_line[k][P0]});
      assign take    = same_quad & ((PASSES == 1) | (d_pass == 1'(H)));

      assign e_quad_next[k][n] = take ? lane_result[I][k] : extract;
    end
  end

  // ==========================================================================
  // Second pass with fewer lanes than pixels
  // ==========================================================================

  logic [15:0] pass_mask;

  if (PASSES == 1) begin : g_single
    assign pass_mask = lane_pass;
  end else begin : g_double
    logic             w_clk;
    line_t            w_line;
    logic [LANES-1:0] pass_first;

    stc_clock_gate u_w_gate (
      .clk       (clk),
      .enable    (d_valid & ~d_pass),
      .scan_en   (scan_en),
      .gated_clk (w_clk)
    );

    always_ff @(posedge w_clk) begin
      w_line     <= merged_line;
      pass_first <= lane_pass;
    end

    assign source_line[3] = w_line;
    assign pass_mask      = {lane_pass[BLOCK-LANES-1:0], pass_first};
  end

  // ==========================================================================
  // Stages E and F
  // ==========================================================================

  logic              e_clk;
  logic              f_clk;
  logic [5:0]        e_seq;
  logic              e_port;
  logic [15:0]       e_pass;
  logic [PLANES-1:0] e_write_plane;

  // A plane that the block now in C also writes on the same line is left to
  // that block. It takes this block's line from E, so its write holds this
  // result, and no read of the line comes between, since the line stays in
  // flight until then.
  logic              same_line_behind;
  logic [PLANES-1:0] superseded;
  logic [PLANES-1:0] write_plane_next;

  assign same_line_behind = c_valid & c_operands.writes & (c_operands.line == d_operands.line);
  assign superseded       = {PLANES{same_line_behind}} & c_operands.wmask;
  assign write_plane_next = {PLANES{d_done & d_operands.writes}} & d_operands.wmask & ~superseded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_valid       <= 1'b0;
      e_write       <= 1'b0;
      e_write_plane <= '0;
    end else begin
      e_valid       <= d_done;
      e_write       <= |write_plane_next;
      e_write_plane <= write_plane_next;
    end
  end

  stc_clock_gate u_e_gate (
    .clk       (clk),
    .enable    (d_done),
    .scan_en   (scan_en),
    .gated_clk (e_clk)
  );

  always_ff @(posedge e_clk) begin
    e_line       <= merged_line;
    e_quad_line  <= e_quad_next;
    e_line_index <= d_operands.line;
    e_seq        <= d_operands.seq;
    e_port       <= d_operands.port;
    e_pass       <= pass_mask;
  end

  assign out_valid = e_valid;
  assign out_data  = {e_seq, e_port, e_pass};

  stc_clock_gate u_f_gate (
    .clk       (clk),
    .enable    (e_valid),
    .scan_en   (scan_en),
    .gated_clk (f_clk)
  );

  always_ff @(posedge f_clk) begin
    f_line <= e_line;
  end

  // ==========================================================================
  // Plane SRAMs
  // ==========================================================================

  logic              fill_next;
  line_t             fill_line_data;
  logic              victim_read;
  logic [6:0]        victim_line;
  logic [6:0]        plane_addr;
  logic [PLANES-1:0] fill_select;

  // One fill select per plane, kept apart in synthesis, so that each drives
  // only its own 64 bits
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_select <= '0;
    end else begin
      fill_select <= {PLANES{fill_next}};
    end
  end

  // Port order: write-back from E, fill write, victim read, read from P
  assign plane_addr = e_write     ? e_line_index :
                      fill_write  ? fill_line    :
                      victim_read ? victim_line  :
                                    p_line;

  for (genvar k = 0; k < PLANES; k++) begin : g_plane
    stc_sram_plane u_sram (
      .clk          (clk),
      .ce           (e_write_plane[k] | fill_select[k] | victim_read | p_read),
      .we           (e_write_plane[k] | fill_select[k]),
      .addr         (plane_addr),
      .wdata        (fill_select[k] ? fill_line_data[k] : e_line[k]),
      .rdata        (plane_rdata[k]),
      .bist_select  (bist_select),
      .bist_addr    (bist_addr),
      .bist_ce      (bist_ce),
      .bist_we      (bist_we),
      .bist_pattern (bist_pattern),
      .bist_check   (bist_check),
      .bist_expect  (bist_expect),
      .mismatch     (bist_mismatch[k])
    );
  end

  // ==========================================================================
  // Misses, fills, evictions and commands
  // ==========================================================================

  logic bist_start;
  logic bist_done;

  stc_bank_miss u_miss (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .ctl_flush       (ctl_flush),
    .ctl_clear       (ctl_clear),
    .ctl_bist        (ctl_bist),
    .ctl_done        (ctl_done),
    .pipe_idle       (fifo_empty & ~c_valid & ~d_valid & ~e_valid),
    .front_enable    (front_enable),
    .block_valid     (b_valid),
    .allocate        (allocate),
    .block_tile      (b_tile),
    .victim_way      (victim_way),
    .victim_tag      (victim_tag),
    .victim_dirty    (victim_dirty),
    .filling_way     (filling_way),
    .evict_full      (evict_full),
    .miss_full       (miss_full),
    .head_hold       (p_hold),
    .tag_ce          (miss_tag_ce),
    .tag_we          (miss_tag_we),
    .tag_set         (miss_tag_set),
    .tag_rdata       (tag_rdata),
    .sweep_start     (sweep_start),
    .sweep_busy      (sweep_busy),
    .write_back      (e_write),
    .write_back_next (|write_plane_next),
    .fill_next       (fill_next),
    .fill_write      (fill_write),
    .fill_line       (fill_line),
    .fill_line_data  (fill_line_data),
    .victim_read     (victim_read),
    .victim_line     (victim_line),
    .plane_rdata     (plane_rdata),
    .tbl_req_valid   (tbl_req_valid),
    .tbl_req_ready   (tbl_req_ready),
    .tbl_req_data    (tbl_req_data),
    .tbl_rsp_valid   (tbl_rsp_valid),
    .tbl_rsp_data    (tbl_rsp_data),
    .fill_valid      (fill_valid),
    .fill_data       (fill_data),
    .fill_credit     (fill_credit),
    .evict_valid     (evict_valid),
    .evict_ready     (evict_ready),
    .evict_data      (evict_data),
    .bist_start      (bist_start),
    .bist_done       (bist_done)
  );

  // ==========================================================================
  // BIST
  // ==========================================================================

  logic       bist_busy;
  logic [8:0] bist_fault;
  logic       bist_result_valid;

  stc_bist #(
    .ADDR_BITS (7),
    .MEMORIES  (9)
  ) u_bist (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (bist_start),
    .busy         (bist_busy),
    .done         (bist_done),
    .fail         (bist_fault),
    .bist_select  (bist_select),
    .bist_addr    (bist_addr),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .mismatch     (bist_mismatch)
  );

  // The fault bits only change while no result is flagged valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_result_valid <= 1'b0;
    end else if (bist_start) begin
      bist_result_valid <= 1'b0;
    end else if (bist_done) begin
      bist_result_valid <= 1'b1;
    end
  end

`ifndef SYNTHESIS
  // Fault check
  // The ring takes the fault bits while it sees the valid level high, so
  // they hold from the end of a BIST until the next one starts, across a
  // core reset too. The check starts once a core reset has ended.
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
    bist_result_valid && !bist_start |=> $stable(bist_fault));
`endif

  // The bank's result stands until its next command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (ctl_flush | ctl_clear | ctl_bist) begin
      bist_fail <= 1'b0;
    end else if (bist_done) begin
      bist_fail <= |bist_fault;
    end
  end

  // ==========================================================================
  // Ring node and registers
  // ==========================================================================

  logic        result_valid_ring;
  logic        status_done;
  logic [8:0]  status_fault;
  logic [15:0] bist_status;
  logic [15:0] bank_register;
  logic [3:0]  reg_addr;
  logic [15:0] reg_rdata;
  logic        reg_write;
  logic [15:0] reg_wdata;

  stc_sync u_result_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (bist_result_valid),
    .q     (result_valid_ring)
  );

  // Fault bits are taken once the synchronized valid level is seen high
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status_done  <= 1'b0;
      status_fault <= '0;
    end else if (!result_valid_ring) begin
      status_done  <= 1'b0;
      status_fault <= '0;
    end else if (!status_done) begin
      status_done  <= 1'b1;
      status_fault <= bist_fault;
    end
  end

  assign bist_status   = {5'd0, status_fault[8], status_fault[7:0], |status_fault, status_done};
  assign bank_register = {14'd0, bank_id};

  always_comb begin
    case (reg_addr)
      4'd0:    reg_rdata = bist_status;
      4'd1:    reg_rdata = bank_register;
      default: reg_rdata = 16'd0;
    endcase
  end

  stc_ring_node u_ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .node_id    (3'd1 + {1'b0, bank_id}),
    .in_valid   (ring_in_valid),
    .in_data    (ring_in_data),
    .out_valid  (ring_out_valid),
    .out_data   (ring_out_data),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched after synthesis, each gated by test_mode
  assign scan_out = scan_in & {stc_pkg::BANK_SCAN_CHAINS{test_mode}};

endmodule
