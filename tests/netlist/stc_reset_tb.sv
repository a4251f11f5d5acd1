// ============================================================================
// stc_reset_tb.sv     Four-state reset of the netlist, control outputs known
// ============================================================================

`timescale 1ns/1ps

module stc_reset_tb;

  // Minimum reset lengths
  localparam int  CORE_RESET_CYCLES = 5;
  localparam real RING_RESET_NS     = 80.0;

  localparam real CLK_PERIOD_NS      = 1.0;
  localparam real RING_CLK_PERIOD_NS = 10.038;
  localparam int  RUN_CYCLES         = 400;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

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
  wire  [46:0] scan_out;

  // Every input but the clocks and resets is held at 0: requests idle, scan
  // and test off.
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
    .rsp0_ready     (1'b0),
    .rsp0_data      (rsp0_data),
    .rsp1_valid     (rsp1_valid),
    .rsp1_ready     (1'b0),
    .rsp1_data      (rsp1_data),
    .dep_req_valid  (1'b0),
    .dep_req_ready  (dep_req_ready),
    .dep_req_data   (16'd0),
    .dep_rsp_valid  (dep_rsp_valid),
    .dep_rsp_ready  (1'b0),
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
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (48'd0),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  // The valid and ready outputs of every port, and the scan outputs, which
  // test_mode holds at 0. axi_wlast is a field of the W beat, qualified by
  // axi_wvalid, and is not checked.
  localparam int CORE_OUTPUTS = 39;
  localparam int RING_OUTPUTS = 9;

  wire [CORE_OUTPUTS-1:0] core_outputs = {
    scan_out,
    req0_ready, req1_ready, rsp0_valid, rsp1_valid,
    dep_req_ready, dep_rsp_valid,
    axi_awvalid, axi_wvalid, axi_bready, axi_arvalid, axi_rready
  };

  wire [RING_OUTPUTS-1:0] ring_outputs = {ring_out_valid, ring_out_data};

  function automatic string core_name(int bit_index);
    case (bit_index)
      0:       return "axi_rready";
      1:       return "axi_arvalid";
      2:       return "axi_bready";
      3:       return "axi_wvalid";
      4:       return "axi_awvalid";
      5:       return "dep_rsp_valid";
      6:       return "dep_req_ready";
      7:       return "rsp1_valid";
      8:       return "rsp0_valid";
      9:       return "req1_ready";
      10:      return "req0_ready";
      default: return $sformatf("scan_out[%0d]", bit_index - 11);
    endcase
  endfunction

  function automatic string ring_name(int bit_index);
    if (bit_index == 8) begin
      return "ring_out_valid";
    end
    return $sformatf("ring_out_data[%0d]", bit_index);
  endfunction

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

  // Both resets fall at power-up, with every register unknown, and each is
  // held for exactly its minimum length.
  initial begin
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    fork
      #(CORE_RESET_CYCLES * CLK_PERIOD_NS) rst_n = 1'b1;
      #(RING_RESET_NS) ring_rst_n = 1'b1;
    join
  end

  // --------------------------------------------------------------------------
  // Check
  // --------------------------------------------------------------------------

  int core_unknown [CORE_OUTPUTS];
  int ring_unknown [RING_OUTPUTS];
  int core_first   [CORE_OUTPUTS];
  int ring_first   [RING_OUTPUTS];
  int core_checks;
  int ring_checks;

  initial begin
    for (int i = 0; i < CORE_OUTPUTS; i++) begin
      core_unknown[i] = 0;
    end
    for (int i = 0; i < RING_OUTPUTS; i++) begin
      ring_unknown[i] = 0;
    end
    core_checks = 0;
    ring_checks = 0;
  end

  // Each output is sampled at the falling edge of its clock, from the first
  // edge after its reset has risen.
  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      for (int i = 0; i < CORE_OUTPUTS; i++) begin
        if ($isunknown(core_outputs[i])) begin
          if (core_unknown[i] == 0) begin
            core_first[i] = core_checks;
          end
          core_unknown[i]++;
        end
      end
      core_checks++;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_rst_n === 1'b1) begin
      for (int i = 0; i < RING_OUTPUTS; i++) begin
        if ($isunknown(ring_outputs[i])) begin
          if (ring_unknown[i] == 0) begin
            ring_first[i] = ring_checks;
          end
          ring_unknown[i]++;
        end
      end
      ring_checks++;
    end
  end

  initial begin
    int failed;
    int run_cycles;
    failed = 0;
    if (!$value$plusargs("cycles=%d", run_cycles)) begin
      run_cycles = RUN_CYCLES;
    end
    #(CORE_RESET_CYCLES * CLK_PERIOD_NS + run_cycles * CLK_PERIOD_NS);
    for (int i = 0; i < CORE_OUTPUTS; i++) begin
      if (core_unknown[i] != 0) begin
        failed++;
        $display("%-18s unknown in %0d of %0d clk cycles after reset, first in cycle %0d",
                 core_name(i), core_unknown[i], core_checks, core_first[i]);
      end
    end
    for (int i = 0; i < RING_OUTPUTS; i++) begin
      if (ring_unknown[i] != 0) begin
        failed++;
        $display("%-18s unknown in %0d of %0d ring_clk cycles after reset, first in cycle %0d",
                 ring_name(i), ring_unknown[i], ring_checks, ring_first[i]);
      end
    end
    $display("checked %0d control outputs over %0d clk and %0d ring_clk cycles after reset",
             CORE_OUTPUTS + RING_OUTPUTS, core_checks, ring_checks);
    if (failed == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL %0d control outputs unknown after reset", failed);
    end
    $finish;
  end

endmodule
