// ============================================================================
// stc_bist_tb.sv      BIST of every SRAM through the ring
// ============================================================================

`timescale 1ns/1ps

module stc_bist_tb;

  // Minimum reset lengths, held four times over
  localparam int  CORE_RESET_CYCLES  = 20;
  localparam real RING_RESET_NS      = 320.0;

  localparam real CLK_PERIOD_NS      = 1.0;
  localparam real RING_CLK_PERIOD_NS = 10.038;

  // The top's engine alone takes 10 x 2^11 + 3 cycles, so a BIST command that
  // ends sooner has not run.
  localparam int  BIST_MIN_CYCLES    = 20483;
  localparam int  OPEN_TIMEOUT_NS    = 50000;
  localparam int  COMMAND_TIMEOUT_NS = 200000;
  localparam int  PACKET_TIMEOUT     = 64;

  localparam int  BANKS              = 4;
  localparam int  PLANES             = 8;
  localparam int  TABLES             = 2;

  // Ring registers
  localparam int  COMMAND            = 5;
  localparam int  STATUS             = 6;
  localparam int  BIST_STATUS        = 0;
  localparam int  BANK_ID            = 1;
  localparam int  COMMAND_BIST       = 4;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic        clk;
  logic        ring_clk;
  logic        rst_n;
  logic        ring_rst_n;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;

  wire         req0_ready;
  wire         req1_ready;
  wire         rsp0_valid;
  wire         rsp1_valid;
  wire  [23:0] rsp0_data;
  wire  [23:0] rsp1_data;
  wire         dep_req_ready;
  wire         dep_rsp_valid;
  wire  [2:0]  dep_rsp_data;
  wire         axi_awvalid;
  wire  [39:6] axi_awaddr;
  wire         axi_wvalid;
  wire  [255:0] axi_wdata;
  wire         axi_wlast;
  wire         axi_bready;
  wire         axi_arvalid;
  wire  [39:6] axi_araddr;
  wire         axi_rready;
  wire         ring_out_valid;
  wire  [7:0]  ring_out_data;

  // Requests, depth port and AXI stay idle; BIST needs none of them.
  stc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .req0_valid     (1'b0),
    .req0_ready     (req0_ready),
    .req0_data      (96'd0),
    .req1_valid     (1'b0),
    .req1_ready     (req1_ready),
    .req1_data      (96'd0),
    .rsp0_valid     (rsp0_valid),
    .rsp0_ready     (1'b1),
    .rsp0_data      (rsp0_data),
    .rsp1_valid     (rsp1_valid),
    .rsp1_ready     (1'b1),
    .rsp1_data      (rsp1_data),
    .dep_req_valid  (1'b0),
    .dep_req_ready  (dep_req_ready),
    .dep_req_data   (16'd0),
    .dep_rsp_valid  (dep_rsp_valid),
    .dep_rsp_ready  (1'b1),
    .dep_rsp_data   (dep_rsp_data),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (1'b0),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (1'b0),
    .axi_wdata      (axi_wdata),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (1'b0),
    .axi_bready     (axi_bready),
    .axi_bresp      (2'd0),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (1'b0),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (1'b0),
    .axi_rready     (axi_rready),
    .axi_rdata      (256'd0),
    .axi_rlast      (1'b0),
    .axi_rresp      (2'd0),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #(RING_CLK_PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  initial begin
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    fork
      #(CORE_RESET_CYCLES * CLK_PERIOD_NS) rst_n = 1'b1;
      #(RING_RESET_NS) ring_rst_n = 1'b1;
    join
  end

  // --------------------------------------------------------------------------
  // Failures
  // --------------------------------------------------------------------------

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("BIST FAIL %s", message);
  endfunction

  // No AXI request may leave during the run, since no line is ever filled.
  always @(posedge clk) begin
    if (rst_n && (axi_awvalid || axi_wvalid || axi_arvalid)) begin
      fail("AXI request while only BIST runs");
      $finish;
    end
  end

  // --------------------------------------------------------------------------
  // Ring
  // --------------------------------------------------------------------------

  logic [7:0] received [3];
  int         received_count = 0;
  bit         packet_ready   = 1'b0;

  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      received_count = 0;
    end else if (ring_out_valid) begin
      if (received_count < 3) begin
        received[received_count] = ring_out_data;
      end
      received_count++;
      if (received_count == 4) begin
        fail("ring output burst longer than one packet");
      end
      if (received_count == 3) begin
        packet_ready = 1'b1;
      end
    end else begin
      if (received_count != 0 && received_count != 3) begin
        fail($sformatf("ring output packet of %0d bytes", received_count));
      end
      received_count = 0;
    end
  end

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data  = 8'd0;
  end

  // One packet out and its return, driven on the falling edge
  task automatic ring_transfer(bit write, int node, int address, logic [15:0] data,
                               output logic [15:0] returned);
    logic [7:0] header;
    int         waited;
    header = {write, node[2:0], address[3:0]};
    packet_ready = 1'b0;
    foreach (received[i]) begin
      received[i] = 8'hxx;
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = header;
    @(negedge ring_clk);
    ring_in_data  = data[15:8];
    @(negedge ring_clk);
    ring_in_data  = data[7:0];
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'd0;
    waited = 0;
    while (!packet_ready) begin
      @(negedge ring_clk);
      waited++;
      if (waited > PACKET_TIMEOUT) begin
        fail($sformatf("ring packet %02h did not return", header));
        $finish;
      end
    end
    if (received[0] !== header) begin
      fail($sformatf("ring packet %02h returned with header %02h", header, received[0]));
    end
    returned = {received[1], received[2]};
  endtask

  task automatic ring_read(int node, int address, output logic [15:0] value);
    ring_transfer(1'b0, node, address, 16'h0000, value);
  endtask

  task automatic ring_write(int node, int address, logic [15:0] value);
    logic [15:0] returned;
    ring_transfer(1'b1, node, address, value, returned);
    if (returned !== value) begin
      fail($sformatf("write to node %0d address %0d returned %04h for %04h", node, address, returned,
                     value));
    end
  endtask

  // --------------------------------------------------------------------------
  // Macro names
  // --------------------------------------------------------------------------

  function automatic string plane_name(int bank, int plane);
    return $sformatf("u_bank%0d/g_plane[%0d].u_sram.u_macro", bank, plane);
  endfunction

  function automatic string tag_name(int bank);
    return $sformatf("u_bank%0d/u_tag/u_sram.u_macro", bank);
  endfunction

  function automatic string table_name(int index);
    return $sformatf("u_utt/g_macro[%0d].u_table.u_macro", index);
  endfunction

  // Macros expected to fail, from +expect_fail=NAME,NAME,...
  string expected [$];

  function automatic void read_expected();
    string list;
    int    start;
    if (!$value$plusargs("expect_fail=%s", list)) begin
      return;
    end
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > start) begin
          expected.push_back(list.substr(start, i - 1));
        end
        start = i + 1;
      end
    end
  endfunction

  function automatic bit is_expected(string name);
    foreach (expected[i]) begin
      if (expected[i] == name) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit is_known(string name);
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int plane = 0; plane < PLANES; plane++) begin
        if (name == plane_name(bank, plane)) begin
          return 1'b1;
        end
      end
      if (name == tag_name(bank)) begin
        return 1'b1;
      end
    end
    for (int index = 0; index < TABLES; index++) begin
      if (name == table_name(index)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Result of one macro
  // --------------------------------------------------------------------------

  int macros_reported = 0;
  int bank_failing    = 0;

  function automatic void report_macro(string name, string kind, bit failed, string note = "");
    string verdict;
    verdict = failed ? "FAIL" : "pass";
    macros_reported++;
    $display("macro %-40s %-17s %s%s", name, kind, verdict, note);
  endfunction

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  logic [15:0] status;
  logic [15:0] value;
  logic [15:0] bank_status [BANKS];
  real         start_ns;
  real         took_ns;
  bit          table_expected;
  bit          bank_failed;
  bit          any_failed;

  initial begin
    read_expected();
    foreach (expected[i]) begin
      if (!is_known(expected[i])) begin
        fail($sformatf("+expect_fail names %s, which is none of the 38 SRAMs", expected[i]));
      end
    end

    // Ring open after both resets
    wait (ring_rst_n === 1'b1);
    repeat (8) @(negedge ring_clk);

    // Nodes in ring order
    for (int bank = 0; bank < BANKS; bank++) begin
      ring_read(1 + bank, BANK_ID, value);
      if (value !== bank) begin
        fail($sformatf("node %0d reads BANK_ID %04h, expected %0d", 1 + bank, value, bank));
      end
    end

    // Ports open after the sweeps of the core reset
    start_ns = $realtime;
    do begin
      ring_read(0, STATUS, status);
      if ($realtime - start_ns > OPEN_TIMEOUT_NS) begin
        fail($sformatf("STATUS %04h: ports not open %0d ns after reset", status, OPEN_TIMEOUT_NS));
        $finish;
      end
    end while (status[0] !== 1'b1 || status[1] !== 1'b0);
    $display("ports open %0.1f ns after the core reset, STATUS %04h", $realtime, status);
    if (status[4:2] !== 3'b000) begin
      fail($sformatf("STATUS %04h before any command", status));
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      ring_read(1 + bank, BIST_STATUS, value);
      if (value !== 16'h0000) begin
        fail($sformatf("bank %0d BIST_STATUS %04h before any BIST", bank, value));
      end
    end

    // BIST command
    ring_write(0, COMMAND, COMMAND_BIST);
    start_ns = $realtime;
    do begin
      ring_read(0, STATUS, status);
      if ($realtime - start_ns > COMMAND_TIMEOUT_NS) begin
        fail($sformatf("STATUS %04h: BIST still busy after %0d ns", status, COMMAND_TIMEOUT_NS));
        $finish;
      end
    end while (status[1] !== 1'b0);
    took_ns = $realtime - start_ns;
    $display("BIST command ended within %0.1f ns of its write, STATUS %04h", took_ns, status);
    if (took_ns < BIST_MIN_CYCLES * CLK_PERIOD_NS) begin
      fail($sformatf("BIST ended after %0.1f ns, less than the %0d cycles of March C- on the table",
                     took_ns, BIST_MIN_CYCLES));
    end
    ring_read(0, COMMAND, value);
    if (value !== 16'h0000) begin
      fail($sformatf("COMMAND reads %04h after the BIST", value));
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      ring_read(1 + bank, BIST_STATUS, bank_status[bank]);
      $display("bank %0d BIST_STATUS %04h", bank, bank_status[bank]);
    end

    // Status fields
    if ($isunknown(status)) begin
      fail($sformatf("STATUS %04h holds unknown bits", status));
    end
    if (status[0] !== 1'b1 || status[2] !== 1'b0 || status[3] !== 1'b1 || status[5] !== 1'b0) begin
      fail($sformatf("STATUS %04h: expected open, not aborted, BIST done, no AXI error", status));
    end
    any_failed = status[10];
    for (int bank = 0; bank < BANKS; bank++) begin
      if ($isunknown(bank_status[bank]) || bank_status[bank][15:11] !== 5'd0) begin
        fail($sformatf("bank %0d BIST_STATUS %04h holds unknown or reserved bits", bank,
                       bank_status[bank]));
      end
      if (bank_status[bank][0] !== 1'b1) begin
        fail($sformatf("bank %0d BIST_STATUS %04h: BIST not done", bank, bank_status[bank]));
      end
      bank_failed = |bank_status[bank][10:2];
      if (bank_status[bank][1] !== bank_failed) begin
        fail($sformatf("bank %0d BIST_STATUS %04h: fail bit does not match the SRAM bits", bank,
                       bank_status[bank]));
      end
      if (status[6 + bank] !== bank_status[bank][1]) begin
        fail($sformatf("STATUS.bank_fail[%0d] is %b, bank BIST_STATUS %04h", bank, status[6 + bank],
                       bank_status[bank]));
      end
      any_failed |= bank_failed;
    end
    if (status[4] !== any_failed) begin
      fail($sformatf("STATUS %04h: bist_fail does not match the bank and table bits", status));
    end

    // Result of each SRAM
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int plane = 0; plane < PLANES; plane++) begin
        report_macro(plane_name(bank, plane), "fakeram7_128x64", bank_status[bank][2 + plane]);
        bank_failing += bank_status[bank][2 + plane];
        if (bank_status[bank][2 + plane] !== is_expected(plane_name(bank, plane))) begin
          fail($sformatf("%s: %s, expected %s", plane_name(bank, plane),
                         bank_status[bank][2 + plane] ? "fail" : "pass",
                         is_expected(plane_name(bank, plane)) ? "fail" : "pass"));
        end
      end
      report_macro(tag_name(bank), "fakeram_32x46", bank_status[bank][10]);
      bank_failing += bank_status[bank][10];
      if (bank_status[bank][10] !== is_expected(tag_name(bank))) begin
        fail($sformatf("%s: %s, expected %s", tag_name(bank), bank_status[bank][10] ? "fail" : "pass",
                       is_expected(tag_name(bank)) ? "fail" : "pass"));
      end
    end

    // The ring gives one fault bit for both table SRAMs.
    table_expected = 1'b0;
    for (int index = 0; index < TABLES; index++) begin
      table_expected |= is_expected(table_name(index));
    end
    for (int index = 0; index < TABLES; index++) begin
      report_macro(table_name(index), "fakeram7_2048x39", status[10],
                   status[10] ? "  (STATUS.table_fail, one bit for both table SRAMs)" : "");
    end
    if (status[10] !== table_expected) begin
      fail($sformatf("table SRAMs: %s, expected %s", status[10] ? "fail" : "pass",
                     table_expected ? "fail" : "pass"));
    end

    // Verdict
    if (macros_reported != BANKS * (PLANES + 1) + TABLES) begin
      fail($sformatf("%0d SRAMs reported, expected 38", macros_reported));
    end
    if (failures == 0) begin
      $display("BIST PASS %0d SRAMs as expected: %0d of %0d bank SRAMs fail, table SRAMs %s", macros_reported,
               bank_failing, BANKS * (PLANES + 1), status[10] ? "fail" : "pass");
    end else begin
      $display("BIST FAIL %0d mismatches", failures);
    end
    $finish;
  end

endmodule
