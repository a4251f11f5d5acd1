// ============================================================================
// stc_sram_plane.sv   Plane SRAM wrapper with BIST access
// ============================================================================

module stc_sram_plane (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_select,
  input  logic [6:0]  bist_addr,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic        bist_pattern,
  input  logic        bist_check,
  input  logic        bist_expect,
  output logic        mismatch
);

  logic        macro_ce;
  logic        macro_we;
  logic [6:0]  macro_addr;
  logic [63:0] macro_wdata;

  // BIST access mux
  assign macro_ce    = bist_select ? bist_ce : ce;
  assign macro_we    = bist_select ? bist_we : we;
  assign macro_addr  = bist_select ? bist_addr : addr;
  assign macro_wdata = bist_select ? {64{bist_pattern}} : wdata;

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // Read compare
  assign mismatch = bist_check & (rdata != {64{bist_expect}});

endmodule
