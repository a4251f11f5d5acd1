// ============================================================================
// stc_pixel_lane_tb.sv  Pixel lane against the reference model cases
// ============================================================================

module stc_pixel_lane_tb;

  localparam int FIELDS     = 10;
  localparam int CASE_WORDS = 1 + 2 * FIELDS + 2;
  localparam int MAX_CASES  = 8192;
  localparam int MAX_REPORT = 20;

  // Fill kinds for the bits the model calls irrelevant
  localparam int FILL_X      = 0;
  localparam int FILL_ZERO   = 1;
  localparam int FILL_ONE    = 2;
  localparam int FILL_RANDOM = 3;
  localparam int FILLS       = 4;

  logic [15:0] words [0:1 + CASE_WORDS * MAX_CASES - 1];
  int          seed;

  logic       covered;
  logic       zpass;
  logic [7:0] stored;
  logic [7:0] ref_value;
  logic [7:0] cmask;
  logic [7:0] wmask;
  logic [2:0] func;
  logic [2:0] op_sfail;
  logic [2:0] op_zfail;
  logic [2:0] op_zpass;
  logic [7:0] result;
  logic       pass;

  stc_pixel_lane dut (
    .covered   (covered),
    .zpass     (zpass),
    .stored    (stored),
    .ref_value (ref_value),
    .cmask     (cmask),
    .wmask     (wmask),
    .func      (func),
    .op_sfail  (op_sfail),
    .op_zfail  (op_zfail),
    .op_zpass  (op_zpass),
    .result    (result),
    .pass      (pass)
  );

  // --------------------------------------------------------------------------
  // Field access
  // --------------------------------------------------------------------------

  function automatic logic [7:0] drive(input logic [7:0] value, input logic [7:0] unknown,
                                       input int fill);
    logic [7:0] filler;
    case (fill)
      FILL_X:    filler = 8'hxx;
      FILL_ZERO: filler = 8'h00;
      FILL_ONE:  filler = 8'hFF;
      default:   filler = 8'($random(seed));
    endcase
    for (int b = 0; b < 8; b++) begin
      drive[b] = unknown[b] ? filler[b] : value[b];
    end
  endfunction

  function automatic string fill_name(input int fill);
    case (fill)
      FILL_X:    return "X";
      FILL_ZERO: return "0";
      FILL_ONE:  return "1";
      default:   return "random";
    endcase
  endfunction

  function automatic logic [15:0] field(input int index, input int position);
    return words[1 + index * CASE_WORDS + position];
  endfunction

  function automatic int read_count(input string path);
    int    handle;
    int    count;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return -1;
    end
    count = -1;
    while (count < 0 && $fgets(line, handle) > 0) begin
      if (line.len() > 1 && line.substr(0, 1) != "//") begin
        void'($sscanf(line, "%h", count));
      end
    end
    $fclose(handle);
    return count;
  endfunction

  task automatic apply(input int index, input int fill);
    covered   = drive(field(index, 1),  field(index, 11), fill);
    zpass     = drive(field(index, 2),  field(index, 12), fill);
    stored    = drive(field(index, 3),  field(index, 13), fill);
    ref_value = drive(field(index, 4),  field(index, 14), fill);
    cmask     = drive(field(index, 5),  field(index, 15), fill);
    wmask     = drive(field(index, 6),  field(index, 16), fill);
    func      = drive(field(index, 7),  field(index, 17), fill);
    op_sfail  = drive(field(index, 8),  field(index, 18), fill);
    op_zfail  = drive(field(index, 9),  field(index, 19), fill);
    op_zpass  = drive(field(index, 10), field(index, 20), fill);
  endtask

  // --------------------------------------------------------------------------
  // Case loop
  // --------------------------------------------------------------------------

  string cases_path;
  int    case_count;
  int    passed;
  int    failed;
  int    leaks;
  int    mismatches;
  int    reported;
  bit    case_ok;

  initial begin
    if (!$value$plusargs("cases=%s", cases_path)) begin
      cases_path = "tests/cases/lane_cases.hex";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    // The count is read first so that the memory load names the exact range
    case_count = read_count(cases_path);
    if (case_count <= 0 || case_count > MAX_CASES) begin
      $fatal(1, "lane: no usable cases in %s", cases_path);
    end
    $readmemh(cases_path, words, 0, CASE_WORDS * case_count);
    if (words[0] !== case_count) begin
      $fatal(1, "lane: case count of %s not read back", cases_path);
    end
    if ((^field(case_count - 1, CASE_WORDS - 1)) === 1'bx) begin
      $fatal(1, "lane: %s holds fewer than %0d cases", cases_path, case_count);
    end

    passed     = 0;
    failed     = 0;
    leaks      = 0;
    mismatches = 0;
    reported   = 0;

    for (int index = 0; index < case_count; index++) begin
      logic [7:0] expected_result;
      logic       expected_pass;

      expected_result = field(index, 21);
      expected_pass   = field(index, 22);
      case_ok         = 1'b1;

      for (int fill = 0; fill < FILLS; fill++) begin
        apply(index, fill);
        #1;

        if (result !== expected_result || pass !== expected_pass) begin
          if ((^{result, pass}) === 1'bx) begin
            leaks++;
          end else begin
            mismatches++;
          end
          if (case_ok && reported < MAX_REPORT) begin
            $display("FAIL case %0d group %0d fill %s: covered=%b zpass=%b stored=%b ref=%b cmask=%b wmask=%b func=%b ops=%b/%b/%b -> result=%b pass=%b, expected result=%b pass=%b",
                     index, field(index, 0), fill_name(fill), covered, zpass, stored,
                     ref_value, cmask, wmask, func, op_sfail, op_zfail, op_zpass,
                     result, pass, expected_result, expected_pass);
            reported++;
          end
          case_ok = 1'b0;
        end
      end

      if (case_ok) begin
        passed++;
      end else begin
        failed++;
      end
    end

    $display("lane: %0d cases, irrelevant inputs at X, 0, 1 and random values", case_count);
    $display("lane: %0d applications with an unknown output, %0d with a wrong value", leaks, mismatches);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "lane: %0d cases failed", failed);
    end
    $finish;
  end

endmodule
