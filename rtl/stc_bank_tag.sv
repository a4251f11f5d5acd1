// ============================================================================
// stc_bank_tag.sv     Tag lookup, victim choice, tag port and sweep
// ============================================================================

module stc_bank_tag (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Stage A read
  input  logic        lookup_enable,
  input  logic [4:0]  lookup_set,
  output logic        lookup_grant,

  // Stage B compare and allocation
  input  logic        block_valid,
  input  logic [11:0] block_tile,
  input  logic        block_writes,
  input  logic [3:0]  way_busy,
  input  logic        evict_full,
  input  logic        miss_full,
  output logic        hit,
  output logic [1:0]  hit_way,
  output logic        allocate,
  output logic        block_advance,
  output logic [1:0]  victim_way,
  output logic [6:0]  victim_tag,
  output logic        victim_dirty,

  // Flush access
  input  logic        access_ce,
  input  logic        access_we,
  input  logic [4:0]  access_set,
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
  localparam int WAY_BITS    = 9;
  localparam int VALID_BIT   = 7;
  localparam int DIRTY_BIT   = 8;
  localparam int POINTER_LSB = 36;

  // --------------------------------------------------------------------------
  // Stage B word and compare
  // --------------------------------------------------------------------------

  logic        word_fresh;
  logic [45:0] word_held;
  logic [45:0] tag_rdata;
  logic [45:0] block_word;
  logic [3:0]  way_hit;
  logic        hit_dirty;
  logic        pending_valid;
  logic [4:0]  pending_set;
  logic [45:0] pending_word;
  logic        bypass;
  logic        hold_clk;
  logic        pending_clk;

  // Tag writes land one cycle after their block leaves B. A block that read
  // the same set in that cycle takes the written word instead.
  assign bypass = word_fresh & pending_valid & (pending_set == block_tile[4:0]);

  // The read lands in the first cycle of B only, so a held block keeps it
  assign block_word = bypass     ? pending_word :
                      word_fresh ? tag_rdata    :
                                   word_held;

  for (genvar w = 0; w < 4; w++) begin : g_way
    assign way_hit[w] = block_word[WAY_BITS*w + VALID_BIT] &
                        (block_word[WAY_BITS*w +: 7] == block_tile[11:5]);
  end

  assign hit     = |way_hit;
  assign hit_way = {way_hit[3] | way_hit[2], way_hit[3] | way_hit[1]};

  always_comb begin
    hit_dirty = 1'b0;
    for (int w = 0; w < 4; w++) begin
      hit_dirty = hit_dirty | (way_hit[w] & block_word[WAY_BITS*w + DIRTY_BIT]);
    end
  end

  // --------------------------------------------------------------------------
  // Victim
  // --------------------------------------------------------------------------

  // The victim is the first way not in use, in order from the set's pointer.
  // A miss allocates in its second cycle in B, from the ways in use one cycle
  // earlier. While B holds, ways only leave use, since only B adds users and
  // fills, so those ways are still free.
  logic [1:0] pointer;
  logic [3:0] way_busy_held;
  logic [3:0] way_free;
  logic [3:0] free_from_pointer;
  logic       victim_found;
  logic [1:0] victim_step;
  logic       victim_valid;
  logic       victim_dirty_bit;
  logic       can_allocate;

  assign pointer  = block_word[POINTER_LSB +: 2];
  assign way_free = ~way_busy_held;

  always_comb begin
    case (pointer)
      2'd0:    free_from_pointer = way_free;
      2'd1:    free_from_pointer = {way_free[0], way_free[3:1]};
      2'd2:    free_from_pointer = {way_free[1:0], way_free[3:2]};
      default: free_from_pointer = {way_free[2:0], way_free[3]};
    endcase
  end

  always_comb begin
    casez (free_from_pointer)
      4'b???1: victim_step = 2'd0;
      4'b??10: victim_step = 2'd1;
      4'b?100: victim_step = 2'd2;
      default: victim_step = 2'd3;
    endcase
  end

  assign victim_found = |way_free;
  assign victim_way   = pointer + victim_step;

  always_comb begin
    victim_tag       = '0;
    victim_valid     = 1'b0;
    victim_dirty_bit = 1'b0;
    for (int w = 0; w < 4; w++) begin
      if (victim_way == 2'(w)) begin
        victim_tag       = block_word[WAY_BITS*w +: 7];
        victim_valid     = block_word[WAY_BITS*w + VALID_BIT];
        victim_dirty_bit = block_word[WAY_BITS*w + DIRTY_BIT];
      end
    end
  end

  assign victim_dirty = victim_valid & victim_dirty_bit;

  // B holds a miss that finds no free way, no eviction buffer for a dirty
  // victim or no miss queue entry
  assign can_allocate  = ~word_fresh & victim_found & ~(victim_dirty & evict_full) & ~miss_full;
  assign allocate      = block_valid & ~hit & can_allocate;
  assign block_advance = block_valid & (hit | can_allocate);

  // --------------------------------------------------------------------------
  // Allocation and dirty bit
  // --------------------------------------------------------------------------

  // Each way is written at constant bit positions. Yosys turns a write to a
  // part-select with a variable base into a select at a negative offset,
  // which Verilator reads wrongly in the Verilog that Yosys writes.
  logic [45:0] written_word;
  logic        dirty_needed;

  always_comb begin
    written_word = block_word;
    for (int w = 0; w < 4; w++) begin
      if (way_hit[w]) begin
        written_word[WAY_BITS*w + DIRTY_BIT] = 1'b1;
      end else if (!hit && victim_way == 2'(w)) begin
        written_word[WAY_BITS*w +: 7]        = block_tile[11:5];
        written_word[WAY_BITS*w + VALID_BIT] = 1'b1;
        written_word[WAY_BITS*w + DIRTY_BIT] = block_writes;
      end
    end
    if (!hit) begin
      written_word[POINTER_LSB +: 2] = victim_way + 2'd1;
    end
  end

  assign dirty_needed = block_valid & hit & block_writes & ~hit_dirty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_fresh    <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      word_fresh    <= lookup_grant;
      pending_valid <= allocate | dirty_needed;
    end
  end

  stc_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (block_valid),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    word_held     <= block_word;
    way_busy_held <= way_busy;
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
    pending_word <= written_word;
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
  logic        lookup_read;

  // Priority: sweep, flush access, pending write, stage A read. Every pin is
  // selected by registers, so the port does not wait for the compare in B.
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
      tag_wdata = '0;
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
