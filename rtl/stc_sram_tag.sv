// ============================================================================
// stc_sram_tag.sv     Tag SRAM wrapper with BIST access
// ============================================================================

module stc_sram_tag (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [4:0]  addr,
  input  logic [45:0] wdata,
  output logic [45:0] rdata,
  input  logic        bist_select,
  input  logic [6:0]  bist_addr,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic        bist_pattern,
  input  logic        bist_check,
  input  logic        bist_expect,
  output logic        mismatch
);

  logic        bist_in_range;
  logic        read_in_range;
  logic        macro_ce;
  logic        macro_we;
  logic [4:0]  macro_addr;
  logic [45:0] macro_wdata;

  // The engine walks 128 words, so words 32 to 127 are left untouched
  assign bist_in_range = ~|bist_addr[6:5];

  // BIST access mux
  assign macro_ce    = bist_select ? (bist_ce & bist_in_range) : ce;
  assign macro_we    = bist_select ? bist_we : we;
  assign macro_addr  = bist_select ? bist_addr[4:0] : addr;
  assign macro_wdata = bist_select ? {46{bist_pattern}} : wdata;

  fakeram_32x46 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // Read compare. The engine may have moved on to the next address by now,
  // so the range of the read itself is kept.
  always_ff @(posedge clk) begin
    read_in_range <= bist_in_range;
  end

  assign mismatch = bist_check & read_in_range & (rdata != {46{bist_expect}});

endmodule
