// ============================================================================
// sram_model_check.sv Write and read pattern for one SRAM model
// ============================================================================

module sram_model_check #(
  parameter string NAME      = "sram",
  parameter int    ADDR_BITS = 7,
  parameter int    DATA_BITS = 64
) (
  input  logic                 clk,
  input  logic [DATA_BITS-1:0] rd_out,
  output logic [ADDR_BITS-1:0] addr_in,
  output logic                 we_in,
  output logic [DATA_BITS-1:0] wd_in,
  output logic                 ce_in,
  output logic                 done,
  output int                   passed,
  output int                   failed
);

  localparam logic [ADDR_BITS-1:0] FIRST  = '0;
  localparam logic [ADDR_BITS-1:0] LAST   = '1;
  localparam logic [ADDR_BITS-1:0] MIDDLE = ADDR_BITS'(5 << (ADDR_BITS - 3));

  localparam logic [DATA_BITS-1:0] ONES    = '1;
  localparam logic [DATA_BITS-1:0] ZEROS   = '0;
  localparam logic [DATA_BITS-1:0] PATTERN = {(DATA_BITS + 1) / 2 {2'b01}};

  // --------------------------------------------------------------------------
  // Access and compare
  // --------------------------------------------------------------------------

  // One access per clock, driven after the edge so the model samples it on the next
  task automatic access(input logic enable, input logic write,
                        input logic [ADDR_BITS-1:0] address,
                        input logic [DATA_BITS-1:0] data);
    ce_in   = enable;
    we_in   = write;
    addr_in = address;
    wd_in   = data;
    @(posedge clk);
    #1;
  endtask

  task automatic expect_word(input string item, input logic [DATA_BITS-1:0] expected);
    if (rd_out === expected) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: %s, read %h, expected %h", NAME, item, rd_out, expected);
    end
  endtask

  task automatic expect_unknown(input string item);
    if (rd_out === {DATA_BITS{1'bx}}) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: %s, read %h, expected every bit X", NAME, item, rd_out);
    end
  endtask

  // --------------------------------------------------------------------------
  // Pattern
  // --------------------------------------------------------------------------

  initial begin
    done    = 1'b0;
    passed  = 0;
    failed  = 0;
    ce_in   = 1'b0;
    we_in   = 1'b0;
    addr_in = '0;
    wd_in   = '0;
    @(posedge clk);
    #1;

    // Ones, then zeros over them
    access(1'b1, 1'b1, FIRST, ONES);
    access(1'b1, 1'b1, LAST, ONES);
    access(1'b1, 1'b0, FIRST, ZEROS);
    expect_word("ones written at the first word", ONES);
    access(1'b1, 1'b0, LAST, ZEROS);
    expect_word("ones written at the last word", ONES);
    access(1'b1, 1'b1, FIRST, ZEROS);
    access(1'b1, 1'b1, LAST, ZEROS);
    access(1'b1, 1'b0, FIRST, ONES);
    expect_word("zeros written over ones at the first word", ZEROS);
    access(1'b1, 1'b0, LAST, ONES);
    expect_word("zeros written over ones at the last word", ZEROS);

    // Neighbouring words
    access(1'b1, 1'b1, MIDDLE, PATTERN);
    access(1'b1, 1'b1, MIDDLE + 1'b1, ~PATTERN);
    access(1'b1, 1'b0, MIDDLE, ZEROS);
    expect_word("pattern at the middle word", PATTERN);
    access(1'b1, 1'b0, MIDDLE + 1'b1, ZEROS);
    expect_word("inverse pattern at the next word", ~PATTERN);

    // Read during write
    access(1'b1, 1'b1, MIDDLE, ~PATTERN);
    expect_word("old word read on a write cycle", PATTERN);
    access(1'b1, 1'b1, MIDDLE, PATTERN);
    expect_word("old word read on a second write cycle", ~PATTERN);
    access(1'b1, 1'b0, MIDDLE, ZEROS);
    expect_word("new word read after the write", PATTERN);

    // Chip enable low
    access(1'b0, 1'b0, MIDDLE, ZEROS);
    expect_unknown("read after a cycle with ce_in low");
    access(1'b0, 1'b1, MIDDLE, ONES);
    expect_unknown("read after a write cycle with ce_in low");
    access(1'b1, 1'b0, MIDDLE, ZEROS);
    expect_word("word kept over cycles with ce_in low", PATTERN);

    done = 1'b1;
  end

endmodule
