// ============================================================================
// stc_sram_utt.sv     Uniform-tile table SRAM with BIST access
// ============================================================================

module stc_sram_utt (
  input  logic        clk,

  // Functional access
  input  logic        ce,
  input  logic        we,
  input  logic [10:0] addr,
  input  logic [38:0] wdata,
  output logic [38:0] rdata,

  // BIST access
  input  logic        bist_select,
  input  logic [10:0] bist_addr,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic        bist_pattern,
  input  logic        bist_check,
  input  logic        bist_expect,
  output logic        mismatch
);

  localparam int WIDTH = 39;

  logic             macro_ce;
  logic             macro_we;
  logic [10:0]      macro_addr;
  logic [WIDTH-1:0] macro_wdata;

  // Pin select
  assign macro_ce    = bist_select ? bist_ce : ce;
  assign macro_we    = bist_select ? bist_we : we;
  assign macro_addr  = bist_select ? bist_addr : addr;
  assign macro_wdata = bist_select ? {WIDTH{bist_pattern}} : wdata;

  fakeram7_2048x39 u_macro (
    .rd_out  (rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  // Read compare
  assign mismatch = bist_check & (rdata != {WIDTH{bist_expect}});

endmodule
