// ============================================================================
// sram_models_tb.sv   Behavioural SRAM models under one pattern
// ============================================================================

module sram_models_tb;

  logic clk;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // --------------------------------------------------------------------------
  // Plane SRAM
  // --------------------------------------------------------------------------

  logic [63:0] plane_rd_out;
  logic [6:0]  plane_addr_in;
  logic        plane_we_in;
  logic [63:0] plane_wd_in;
  logic        plane_ce_in;
  logic        plane_done;
  int          plane_passed;
  int          plane_failed;

  fakeram7_128x64 u_plane (
    .rd_out  (plane_rd_out),
    .addr_in (plane_addr_in),
    .we_in   (plane_we_in),
    .wd_in   (plane_wd_in),
    .clk     (clk),
    .ce_in   (plane_ce_in)
  );

  sram_model_check #(
    .NAME      ("fakeram7_128x64"),
    .ADDR_BITS (7),
    .DATA_BITS (64)
  ) u_plane_check (
    .clk     (clk),
    .rd_out  (plane_rd_out),
    .addr_in (plane_addr_in),
    .we_in   (plane_we_in),
    .wd_in   (plane_wd_in),
    .ce_in   (plane_ce_in),
    .done    (plane_done),
    .passed  (plane_passed),
    .failed  (plane_failed)
  );

  // --------------------------------------------------------------------------
  // Tag SRAM
  // --------------------------------------------------------------------------

  logic [45:0] tag_rd_out;
  logic [4:0]  tag_addr_in;
  logic        tag_we_in;
  logic [45:0] tag_wd_in;
  logic        tag_ce_in;
  logic        tag_done;
  int          tag_passed;
  int          tag_failed;

  fakeram_32x46 u_tag (
    .rd_out  (tag_rd_out),
    .addr_in (tag_addr_in),
    .we_in   (tag_we_in),
    .wd_in   (tag_wd_in),
    .clk     (clk),
    .ce_in   (tag_ce_in)
  );

  sram_model_check #(
    .NAME      ("fakeram_32x46"),
    .ADDR_BITS (5),
    .DATA_BITS (46)
  ) u_tag_check (
    .clk     (clk),
    .rd_out  (tag_rd_out),
    .addr_in (tag_addr_in),
    .we_in   (tag_we_in),
    .wd_in   (tag_wd_in),
    .ce_in   (tag_ce_in),
    .done    (tag_done),
    .passed  (tag_passed),
    .failed  (tag_failed)
  );

  // --------------------------------------------------------------------------
  // Table SRAM
  // --------------------------------------------------------------------------

  logic [38:0] table_rd_out;
  logic [10:0] table_addr_in;
  logic        table_we_in;
  logic [38:0] table_wd_in;
  logic        table_ce_in;
  logic        table_done;
  int          table_passed;
  int          table_failed;

  fakeram7_2048x39 u_table (
    .rd_out  (table_rd_out),
    .addr_in (table_addr_in),
    .we_in   (table_we_in),
    .wd_in   (table_wd_in),
    .clk     (clk),
    .ce_in   (table_ce_in)
  );

  sram_model_check #(
    .NAME      ("fakeram7_2048x39"),
    .ADDR_BITS (11),
    .DATA_BITS (39)
  ) u_table_check (
    .clk     (clk),
    .rd_out  (table_rd_out),
    .addr_in (table_addr_in),
    .we_in   (table_we_in),
    .wd_in   (table_wd_in),
    .ce_in   (table_ce_in),
    .done    (table_done),
    .passed  (table_passed),
    .failed  (table_failed)
  );

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  int passed;
  int failed;

  initial begin
    fork
      wait (plane_done && tag_done && table_done);
      #10000;
    join_any
    disable fork;

    passed = plane_passed + tag_passed + table_passed;
    failed = plane_failed + tag_failed + table_failed;
    if (!(plane_done && tag_done && table_done)) begin
      failed++;
      $display("FAIL pattern did not finish");
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "macro models: %0d checks failed", failed);
    end
    $finish;
  end

endmodule
