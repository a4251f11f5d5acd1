// ============================================================================
// stc_bank_tag.sv     Four-way tag lookup, tag port and sweep
// ============================================================================

module stc_bank_tag (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Stage A read
  input  logic        lookup_enable,
  input  logic [4:0]  lookup_set,
  output logic        lookup_grant,

  // Stage B compare
  input  logic        block_valid,
  input  logic [11:0] block_tile,
  input  logic        block_advance,
  input  logic        block_writes,
  output logic        hit,
  output logic [1:0]  hit_way,
  output logic [45:0] block_word,

  // Miss and flush access
  input  logic        access_ce,
  input  logic        access_we,
  input  logic [4:0]  access_set,
  input  logic [45:0] access_wdata,
  output logic [45:0] access_rdata,

  // Sweep
  input  logic        sweep_start,
  output logic        sweep_busy,

  // BIST
  input  logic        bist_select,
  input  logic [6:0]  bist_addr,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic        bist_pattern,
  input  logic        bist_check,
  input  logic        bist_expect,
  output logic        mismatch
);

  // Tag word: way w holds {dirty, valid, tag} at bits 9w+8 to 9w, and the
  // victim pointer sits at bits 37:36. Bits 45:38 are written as zero.
  localparam int WAY_BITS  = 9;
  localparam int VALID_BIT = 7;
  localparam int DIRTY_BIT = 8;

  // --------------------------------------------------------------------------
  // Stage B word and compare
  // --------------------------------------------------------------------------

  logic        word_fresh;
  logic [45:0] word_held;
  logic [45:0] tag_rdata;
  logic [3:0]  way_hit;
  logic        hit_dirty;
  logic        dirty_needed;
  logic [45:0] dirty_word;
  logic        pending_valid;
  logic [4:0]  pending_set;
  logic [45:0] pending_word;
  logic        bypass;
  logic        hold_clk;
  logic        pending_clk;

  // The dirty bit is written one cycle after its block leaves B. A block
  // that read the same set in that cycle takes the written word instead.
  assign bypass = word_fresh & pending_valid & (pending_set == block_tile[4:0]);

  // The read lands in the first cycle of B only, so a stalled block keeps it
  assign block_word = bypass     ? pending_word :
                      word_fresh ? tag_rdata    :
                                   word_held;

  for (genvar w = 0; w < 4; w++) begin : g_way
    assign way_hit[w] = block_word[WAY_BITS*w + VALID_BIT] &
                        (block_word[WAY_BITS*w +: 7] == block_tile[11:5]);
  end

  assign hit     = |way_hit;
  assign hit_way = {way_hit[3] | way_hit[2], way_hit[3] | way_hit[1]};

  assign hit_dirty    = block_word[WAY_BITS*hit_way + DIRTY_BIT];
  assign dirty_needed = block_advance & block_writes & ~hit_dirty;

  always_comb begin
    dirty_word = block_word;
    dirty_word[WAY_BITS*hit_way + DIRTY_BIT] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_fresh    <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      word_fresh    <= lookup_grant;
      pending_valid <= dirty_needed;
    end
  end

  stc_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (block_valid),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    word_held <= block_word;
  end

  // Taken in every cycle of B, and only the copy from the advance is written
  stc_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (block_valid),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_set  <= block_tile[4:0];
    pending_word <= dirty_word;
  end

  // --------------------------------------------------------------------------
  // Sweep
  // --------------------------------------------------------------------------

  logic [4:0] sweep_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_busy <= 1'b1;
      sweep_set  <= 5'd0;
    end else if (sweep_start) begin
      sweep_busy <= 1'b1;
      sweep_set  <= 5'd0;
    end else if (sweep_busy) begin
      sweep_set <= sweep_set + 5'd1;
      if (&sweep_set) begin
        sweep_busy <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Tag port
  // --------------------------------------------------------------------------

  logic        tag_ce;
  logic        tag_we;
  logic [4:0]  tag_addr;
  logic [45:0] tag_wdata;

  // Priority: sweep, miss access, dirty bit, stage A read. Every pin is
  // selected by registers, so the port does not wait for the compare in B.
  logic lookup_read;

  assign lookup_read  = lookup_enable & ~sweep_busy & ~access_ce & ~pending_valid;
  assign lookup_grant = lookup_read & (~block_valid | block_advance);

  assign tag_ce = sweep_busy | access_ce | pending_valid | lookup_enable;
  assign tag_we = sweep_busy | (access_ce ? access_we : pending_valid);

  always_comb begin
    if (sweep_busy) begin
      tag_addr  = sweep_set;
      tag_wdata = '0;
    end else if (access_ce) begin
      tag_addr  = access_set;
      tag_wdata = access_wdata;
    end else if (pending_valid) begin
      tag_addr  = pending_set;
      tag_wdata = pending_word;
    end else begin
      tag_addr  = lookup_set;
      tag_wdata = pending_word;
    end
  end

  stc_sram_tag u_sram (
    .clk          (clk),
    .ce           (tag_ce),
    .we           (tag_we),
    .addr         (tag_addr),
    .wdata        (tag_wdata),
    .rdata        (tag_rdata),
    .bist_select  (bist_select),
    .bist_addr    (bist_addr),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .mismatch     (mismatch)
  );

  assign access_rdata = tag_rdata;

endmodule
