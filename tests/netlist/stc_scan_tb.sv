// ============================================================================
// stc_scan_tb.sv      Scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module stc_scan_tb;

  localparam int CHAINS      = 48;
  localparam int TAIL        = 256;
  localparam int MAX_CYCLES  = 4096;
  localparam int HALF_PERIOD = 5;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic                clk;
  logic                ring_clk;
  logic [CHAINS-1:0]   scan_in;
  wire  [CHAINS-1:0]   scan_out;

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

  stc_top dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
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
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Chain lengths and patterns
  // --------------------------------------------------------------------------

  logic [15:0] chain_length [CHAINS];
  logic [31:0] lfsr         [CHAINS];
  logic        sent         [CHAINS][MAX_CYCLES];
  logic        seen         [CHAINS][MAX_CYCLES];
  string       length_file;
  int          cycles;
  int          longest;

  initial begin
    if (!$value$plusargs("lengths=%s", length_file)) begin
      $display("SCAN FAIL no +lengths file given");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_length[chain] = 'x;
    end
    $readmemh(length_file, chain_length);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_length[chain]) || chain_length[chain] == 0) begin
        $display("SCAN FAIL no length for chain %0d in %s", chain, length_file);
        $finish;
      end
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
      lfsr[chain] = 32'h1234_5678 ^ (chain * 32'h9e37_79b9);
    end
    cycles = longest + TAIL;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL chain of %0d flip-flops is over the bench's %0d cycles", longest, MAX_CYCLES);
      $finish;
    end
  end

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // Both clocks run at the shift rate on the same edges; no chain crosses
  // between them.
  initial begin
    clk      = 1'b0;
    ring_clk = 1'b0;
    scan_in  = '0;
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain]     = lfsr[chain][0];
        lfsr[chain]        = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'h8020_0003 : 32'h0);
      end
      #HALF_PERIOD;
      clk      = 1'b1;
      ring_clk = 1'b1;
      #HALF_PERIOD;
      clk      = 1'b0;
      ring_clk = 1'b0;
    end
    check_chains();
  end

  // --------------------------------------------------------------------------
  // Check
  // --------------------------------------------------------------------------

  // A bit sent in cycle t leaves a chain of L flip-flops at cycle t + L,
  // inverted when L is odd, because each SDFH cell gives out QN.
  function automatic int mismatches(int chain, int delay, logic invert);
    int count = 0;
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (seen[chain][cycle] !== (sent[chain][cycle - delay] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic check_chains();
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int   length = chain_length[chain];
      logic invert = length[0];
      int   errors = mismatches(chain, length, invert);
      if (errors == 0 && invert) begin
        $display("chain %2d: %4d flip-flops, %4d bits returned inverted", chain, length, cycles - length);
      end else if (errors == 0) begin
        $display("chain %2d: %4d flip-flops, %4d bits returned", chain, length, cycles - length);
      end else begin
        failed++;
        $display("chain %2d: %4d flip-flops, %4d of %4d bits wrong", chain, length, errors, cycles - length);
        for (int delay = 1; delay < cycles - 64; delay++) begin
          for (int flip = 0; flip < 2; flip++) begin
            if (mismatches(chain, delay, flip[0]) == 0) begin
              $display("chain %2d: the pattern returns after %0d cycles, %s", chain, delay,
                       flip ? "inverted" : "not inverted");
            end
          end
        end
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS %0d chains over %0d shift cycles", CHAINS, cycles);
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  endtask

endmodule
