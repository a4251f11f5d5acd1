// ============================================================================
// stc_tb.sv           Self-checking top-level testbench of Segamat-STC
// ============================================================================

module stc_tb;

  import stc_pkg::*;
  import stc_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Timing and limits
  // ==========================================================================

  // ring_clk runs 0.38% slow of 100 MHz, so its edges slide over every phase of clk
  localparam real RING_HALF_NS     = 5.019;
  localparam real RING_START_NS    = 1.7;

  localparam int  CORE_RESET_MIN   = 5;
  localparam int  RING_RESET_MIN   = 8;
  localparam int  CORE_QUIET       = 6;
  localparam int  RING_QUIET       = 5;
  localparam int  RING_DEAF        = 4;
  localparam int  SWEEP_CYCLES     = 2048;
  localparam int  OPEN_DEADLINE    = 2080;
  localparam int  RING_TIMEOUT     = 400;
  localparam int  COMMAND_TIMEOUT  = 120000;
  localparam int  DRAIN_TIMEOUT    = 200000;

  localparam logic [33:0] SURFACE_BASE  = {2'b10, 16'h1A2B, 16'hF123};
  localparam logic [33:0] SURFACE_OTHER = {2'b01, 16'h0F0E, 16'h0800};
  localparam logic [15:0] CLEAR_SETTING = 16'h05A7;

  localparam string CASE_BLOCKS = "tests/cases/miss_blocks.hex";
  localparam string CASE_WRITES = "tests/cases/miss_writes.hex";
  localparam string CASE_LANES  = "tests/cases/lane_vectors.hex";
  localparam int    CASE_DEPTH  = 4096;

  real    period_ns      = 1.0;
  longint seed           = 1;
  string  test           = "random";
  longint watchdog_limit = 600000;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  logic          clk            = 1'b0;
  logic          ring_clk       = 1'b0;
  logic          rst_n          = 1'b0;
  logic          ring_rst_n     = 1'b0;

  logic          req0_valid;
  logic          req0_ready;
  logic [95:0]   req0_data;
  logic          req1_valid;
  logic          req1_ready;
  logic [95:0]   req1_data;
  logic          rsp0_valid;
  logic          rsp0_ready;
  logic [23:0]   rsp0_data;
  logic          rsp1_valid;
  logic          rsp1_ready;
  logic [23:0]   rsp1_data;
  logic          dep_req_valid;
  logic          dep_req_ready;
  logic [15:0]   dep_req_data;
  logic          dep_rsp_valid;
  logic          dep_rsp_ready;
  logic [2:0]    dep_rsp_data;
  logic          axi_awvalid;
  logic          axi_awready;
  logic [39:6]   axi_awaddr;
  logic          axi_wvalid;
  logic          axi_wready;
  logic [255:0]  axi_wdata;
  logic          axi_wlast;
  logic          axi_bvalid;
  logic          axi_bready;
  logic [1:0]    axi_bresp;
  logic          axi_arvalid;
  logic          axi_arready;
  logic [39:6]   axi_araddr;
  logic          axi_rvalid;
  logic          axi_rready;
  logic [255:0]  axi_rdata;
  logic          axi_rlast;
  logic [1:0]    axi_rresp;
  logic          ring_in_valid;
  logic [7:0]    ring_in_data;
  logic          ring_out_valid;
  logic [7:0]    ring_out_data;
  logic          scan_en        = 1'b0;
  logic          test_mode      = 1'b0;
  logic [46:0]   scan_in        = '0;
  logic [46:0]   scan_out;
  bit            scan_shift     = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(RING_START_NS);
    forever begin
      #(RING_HALF_NS);
      ring_clk = ~ring_clk;
    end
  end

  always @(negedge clk) begin
    logic [31:0] bits;
    cycle++;
    bits = rand32();
    if (!scan_shift) begin
      scan_in = 48'({bits, bits});
    end
  end

  // ==========================================================================
  // Design and agents
  // ==========================================================================

  stc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .req0_valid     (req0_valid),
    .req0_ready     (req0_ready),
    .req0_data      (req0_data),
    .req1_valid     (req1_valid),
    .req1_ready     (req1_ready),
    .req1_data      (req1_data),
    .rsp0_valid     (rsp0_valid),
    .rsp0_ready     (rsp0_ready),
    .rsp0_data      (rsp0_data),
    .rsp1_valid     (rsp1_valid),
    .rsp1_ready     (rsp1_ready),
    .rsp1_data      (rsp1_data),
    .dep_req_valid  (dep_req_valid),
    .dep_req_ready  (dep_req_ready),
    .dep_req_data   (dep_req_data),
    .dep_rsp_valid  (dep_rsp_valid),
    .dep_rsp_ready  (dep_rsp_ready),
    .dep_rsp_data   (dep_rsp_data),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rlast      (axi_rlast),
    .axi_rresp      (axi_rresp),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  stc_req_agent u_req (
    .clk        (clk),
    .req0_valid (req0_valid),
    .req0_ready (req0_ready),
    .req0_data  (req0_data),
    .req1_valid (req1_valid),
    .req1_ready (req1_ready),
    .req1_data  (req1_data),
    .rsp0_valid (rsp0_valid),
    .rsp0_ready (rsp0_ready),
    .rsp0_data  (rsp0_data),
    .rsp1_valid (rsp1_valid),
    .rsp1_ready (rsp1_ready),
    .rsp1_data  (rsp1_data)
  );

  stc_depth_agent u_depth (
    .clk           (clk),
    .dep_req_valid (dep_req_valid),
    .dep_req_ready (dep_req_ready),
    .dep_req_data  (dep_req_data),
    .dep_rsp_valid (dep_rsp_valid),
    .dep_rsp_ready (dep_rsp_ready),
    .dep_rsp_data  (dep_rsp_data)
  );

  stc_ring_agent u_ring (
    .ring_clk       (ring_clk),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  stc_l2_model u_l2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rlast   (axi_rlast),
    .axi_rresp   (axi_rresp)
  );

  // ==========================================================================
  // Reset windows and port checks
  // ==========================================================================

  bit     core_in_reset   = 1'b1;
  longint core_fall       = 0;
  real    core_fall_ns    = 0.0;
  longint core_rise       = -1;
  bit     core_swept      = 1'b0;
  bit     ring_in_reset   = 1'b1;
  longint ring_fall       = 0;
  longint ring_rise       = -1;
  bit     quiet_reported  = 1'b0;
  bit     ring_reported   = 1'b0;
  bit     scan_reported   = 1'b0;
  int     config_writes   = 0;

  always @(posedge clk) begin
    if (scan_out != '0 && !test_mode && !scan_shift && !scan_reported) begin
      fail($sformatf("scan_out %012h with test_mode low", scan_out));
      scan_reported = 1'b1;
    end
    if (cycle >= core_fall + CORE_QUIET && (core_in_reset || cycle < core_rise + SWEEP_CYCLES) &&
        !scan_shift && !quiet_reported) begin
      if (req0_ready || req1_ready || dep_req_ready) begin
        fail("a request port is ready during a core reset or its sweeps");
        quiet_reported = 1'b1;
      end
      if (rsp0_valid || rsp1_valid || dep_rsp_valid) begin
        fail("a response is offered during a core reset or its sweeps");
        quiet_reported = 1'b1;
      end
      if (axi_awvalid || axi_wvalid || axi_arvalid || axi_bready || axi_rready) begin
        fail("the AXI port is active during a core reset or its sweeps");
        quiet_reported = 1'b1;
      end
    end
  end

  // Request ports reopening, taken on the falling edge after the rise
  longint reopen_count = 0;
  real    reopen_ns    = 0.0;
  bit     both_ready   = 1'b0;

  always @(negedge clk) begin
    if (req0_ready && req1_ready && !both_ready) begin
      reopen_count++;
      reopen_ns = $realtime - period_ns / 2.0;
    end
    both_ready = req0_ready && req1_ready;
  end

  always @(posedge ring_clk) begin
    if (ring_cycle >= ring_fall + RING_QUIET && (ring_in_reset || ring_cycle < ring_rise + RING_QUIET) &&
        ring_out_valid && !scan_shift && !ring_reported) begin
      fail("ring_out_valid high during the ring reset");
      ring_reported = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog: run %s exceeded %0d cycles", test, watchdog_limit));
      finish_run();
    end
  end

  task automatic finish_run();
    $display("SUMMARY test=%s seed=%0d cycles=%0d blocks=%0d+%0d responses=%0d+%0d depth=%0d ring=%0d l2_reads=%0d l2_writes=%0d commands=%0d errors=%0d",
             test, seed, cycle, accepted[0], accepted[1], answered[0], answered[1], depth_answered,
             ring_packets, l2_reads, l2_writes, command_runs, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ==========================================================================
  // Test sequences
  // ==========================================================================
  // The sequences are methods of a class, so that the simulator builds each
  // as a routine of its own rather than one inlined process.

  class test_sequence;

    // ==========================================================================
    // Reset sequences
    // ==========================================================================

    task core_reset_assert();
      @(posedge clk);
      #(period_ns / 4.0);
      rst_n          = 1'b0;
      core_in_reset  = 1'b1;
      core_fall      = cycle;
      core_fall_ns   = $realtime;
      core_swept     = 1'b0;
      core_hold      = 1'b1;
      offer_in_hold  = 1'b0;
      quiet_reported = 1'b0;
      scoreboard_core_reset();
    endtask

    // Pending blocks are offered from the reset's last cycle on, so that an
    // access waits in the first cycle after the reset ends
    task core_reset_release();
      offer_in_hold = 1'b1;
      @(posedge clk);
      #(period_ns / 4.0);
      rst_n         = 1'b1;
      core_in_reset = 1'b0;
      core_rise     = cycle;
      core_hold     = 1'b0;
      offer_in_hold = 1'b0;
    endtask

    task core_reset(int length = CORE_RESET_MIN);
      core_reset_assert();
      repeat (length - 1) begin
        @(posedge clk);
      end
      core_reset_release();
    endtask

    task ring_reset_assert();
      @(posedge ring_clk);
      #2.0;
      ring_rst_n    = 1'b0;
      ring_in_reset = 1'b1;
      ring_fall     = ring_cycle;
      ring_hold     = 1'b1;
      ring_reported = 1'b0;
      ring_expect_queue.delete();
      ring_regs_reset();
      config_writes = 0;
    endtask

    // A packet sent in the first cycle after the reset ends is dropped, so it
    // goes out without an expected answer. With probe set, a read of bank 0's
    // BIST_STATUS goes out instead in the fourth cycle, the first in which a
    // byte may be taken. It may be dropped, but if it returns it must read 0,
    // because no BIST result stands after a core reset until a BIST ends.
    task ring_reset_release(bit probe = 1'b0);
      @(posedge ring_clk);
      #2.0;
      ring_release_now(probe, 1'b1);
    endtask

    // Release at any time. Between a falling and a rising edge the bench
    // opens the ring one cycle later than needed, because ring_cycle counts
    // falling edges. The packet that the reset must drop goes out only with
    // dropped set, since away from the usual phase its last byte can be taken.
    task ring_release_now(bit probe, bit dropped);
      packet_t p;
      ring_rst_n      = 1'b1;
      ring_in_reset   = 1'b0;
      ring_rise       = ring_cycle;
      ring_open_cycle = ring_cycle + RING_DEAF + 1;
      ring_hold       = 1'b0;
      if (!dropped) begin
        return;
      end
      p.id            = 0;
      p.header        = 8'h11;
      p.data          = 16'h0000;
      if (probe) begin
        p.header         = 8'h10;
        p.expected       = 16'h0000;
        p.expected_known = 1'b1;
        p.optional       = 1'b1;
        p.send_at        = ring_cycle + RING_DEAF;
      end
      ring_inject_queue.push_back(p);
    endtask

    task ring_reset(int length = RING_RESET_MIN, bit probe = 1'b0);
      ring_reset_assert();
      repeat (length - 1) begin
        @(posedge ring_clk);
      end
      ring_reset_release(probe);
    endtask

    // ==========================================================================
    // Waits
    // ==========================================================================

    task clk_wait(int count);
      repeat (count) begin
        @(posedge clk);
      end
    endtask

    task wait_open(string what);
      longint start;
      start = cycle;
      while (!(req0_ready && req1_ready)) begin
        @(posedge clk);
        if (cycle - start > 40000) begin
          fail($sformatf("%s: request ports did not open", what));
          return;
        end
      end
      if (!core_swept) begin
        if (cycle > core_rise + OPEN_DEADLINE + 2) begin
          fail($sformatf("%s: ports opened %0d cycles after rst_n rose", what, cycle - core_rise));
        end
        config_at_open();
        core_swept = 1'b1;
      end
    endtask

    function bit traffic_idle();
      return ports_idle() && depth_send_queue.size() == 0 && depth_expect_queue.size() == 0 &&
             !depth_offering;
    endfunction

    task drain(int limit = DRAIN_TIMEOUT);
      longint start;
      start = cycle;
      while (!traffic_idle()) begin
        @(posedge clk);
        if (cycle - start > limit) begin
          fail($sformatf("traffic did not drain: %0d and %0d to send, %0d and %0d outstanding, depth %0d",
                         send_queue[0].size(), send_queue[1].size(), outstanding(0), outstanding(1),
                         depth_expect_queue.size()));
          send_queue[0].delete();
          send_queue[1].delete();
          depth_send_queue.delete();
          finish_run();
        end
      end
      clk_wait(2);
    endtask

    // ==========================================================================
    // Ring access
    // ==========================================================================

    task ring_send(bit write, int node, int address, logic [15:0] data, output int id);
      packet_t p;
      p.id     = ring_next_id++;
      p.header = {write, 3'(node), 4'(address)};
      p.data   = data;
      id       = p.id;
      ring_send_queue.push_back(p);
    endtask

    task ring_wait(int id, output logic [15:0] result);
      longint start;
      start  = ring_cycle;
      result = '0;
      while (!ring_results.exists(id)) begin
        @(posedge ring_clk);
        if (ring_cycle - start > RING_TIMEOUT) begin
          fail($sformatf("ring packet %0d did not return", id));
          return;
        end
      end
      result = ring_results[id];
      ring_results.delete(id);
      ring_result_ns.delete(id);
    endtask

    // Also gives the time at which the packet's header went out
    task ring_wait_sent(int id, output logic [15:0] result, output real sent_ns);
      longint start;
      start   = ring_cycle;
      sent_ns = 0.0;
      while (!ring_result_ns.exists(id) && ring_cycle - start <= RING_TIMEOUT) begin
        @(posedge ring_clk);
      end
      if (ring_result_ns.exists(id)) begin
        sent_ns = ring_result_ns[id];
      end
      ring_wait(id, result);
    endtask

    task ring_write(int node, int address, logic [15:0] data);
      int          id;
      logic [15:0] unused;
      ring_send(1'b1, node, address, data, id);
      ring_wait(id, unused);
      if (node == 0 && address < 5) begin
        config_writes++;
      end
    endtask

    task ring_read(int node, int address, output logic [15:0] data);
      int id;
      ring_send(1'b0, node, address, 16'h0000, id);
      ring_wait(id, data);
    endtask

    // The core copies the registers a few cycles after the write passes node 0
    task config_write(int address, logic [15:0] value);
      ring_write(0, address, value);
      clk_wait(20);
      if (!core_in_reset && core_swept) begin
        core_copy_config();
      end
    endtask

    task set_surface(logic [33:0] line_base);
      config_write(0, line_base[15:0]);
      config_write(1, line_base[31:16]);
      config_write(2, {14'd0, line_base[33:32]});
    endtask

    task read_status(output logic [15:0] status);
      ring_read(0, 6, status);
    endtask

    task wait_not_busy(string what);
      logic [15:0] status;
      longint      start;
      start = cycle;
      do begin
        read_status(status);
        if (cycle - start > COMMAND_TIMEOUT) begin
          fail($sformatf("%s: STATUS.busy stays 1", what));
          return;
        end
      end while (status[1]);
    endtask

    // ==========================================================================
    // Commands
    // ==========================================================================

    localparam int FLUSH = 1;
    localparam int CLEAR = 2;
    localparam int BIST  = 4;

    task command_poll(string what, output logic [15:0] status);
      logic [15:0] pending;
      longint      start;
      start = cycle;
      do begin
        read_status(status);
        if (cycle - start > COMMAND_TIMEOUT) begin
          fail($sformatf("%s did not end", what));
          return;
        end
      end while (status[1]);
      command_effect();
      ring_read(0, 5, pending);
      if (pending != 16'd0) begin
        fail($sformatf("COMMAND reads %04h after %s ended", pending, what));
      end
    endtask

    task run_command(int kind, output logic [15:0] status);
      string what;
      what = (kind == FLUSH) ? "flush" : (kind == CLEAR) ? "clear" : "BIST";
      wait_not_busy(what);
      command_start(kind);
      ring_write(0, 5, kind);
      command_poll(what, status);
      if (status[2]) begin
        fail($sformatf("STATUS.aborted set after %s", what));
      end
    endtask

    task flush();
      logic [15:0] status;
      drain();
      run_command(FLUSH, status);
    endtask

    task clear(logic [15:0] setting);
      logic [15:0] status;
      drain();
      config_write(4, setting);
      run_command(CLEAR, status);
    endtask

    task expect_open(string what);
      logic [15:0] status;
      clk_wait(20);
      read_status(status);
      if (!status[0] || status[1]) begin
        fail($sformatf("%s: STATUS %04h, expected open and not busy", what, status));
      end
    endtask

    // ==========================================================================
    // Command handshake timing
    // ==========================================================================

    // Node 0 takes a header half a ring cycle after it goes out, the last byte
    // two cycles later, and stores the write on the next edge
    localparam real WRITE_STORED_HALVES = 7.0;

    // The bench's fall of rst_n is captured on the next clk edge, and the
    // core's registers load the reset four edges after that, one less than
    // the specification's worst case because the capture is never missed.
    // The acknowledge rises with the open level, which the ready registers of
    // the request ports follow one edge later.
    localparam int RESET_LANDING = 5;
    localparam int ACK_TO_READY  = 1;

    // The specification does not fix the ready registers' delay, so a reset
    // landing with the acknowledge or one cycle after it may give either result
    localparam int ACK_MARGIN    = 1;

    localparam logic [8:0] RESULT_ABORTED = 9'h001;

    int ack_predictions = 0;
    int ack_misses      = 0;

    function real clk_edge_after(real t);
      return ($floor(t / period_ns - 0.5) + 1.5) * period_ns;
    endfunction

    task command_write(int kind, output real stored_ns);
      int          id;
      logic [15:0] unused;
      real         sent_ns;
      command_start(kind);
      ring_send(1'b1, 0, 5, 16'(kind), id);
      ring_wait_sent(id, unused, sent_ns);
      stored_ns = sent_ns + WRITE_STORED_HALVES * RING_HALF_NS;
    endtask

    // Cycles from the first clk edge after node 0 stores the write to the
    // rise of both request ports' ready
    task command_length(int kind, string what, output int cycles, output logic [15:0] status);
      real         stored_ns;
      longint      opened;
      wait_not_busy(what);
      opened = reopen_count;
      command_write(kind, stored_ns);
      command_poll(what, status);
      if (reopen_count != opened + 1) begin
        fail($sformatf("%s: request ports reopened %0d times", what, reopen_count - opened));
      end
      cycles = $rtoi((reopen_ns - clk_edge_after(stored_ns)) / period_ns + 0.5);
      note($sformatf("%s: ports reopen %0d cycles after the command write", what, cycles));
    endtask

    // Command written with busy 0, then a core reset whose registers load the
    // reset a given number of cycles after the command's acknowledge. The
    // ports reopen only when the reset lands a few cycles after the
    // acknowledge or later, and then that edge replaces the prediction. With
    // ring_delay set, a ring reset comes that many cycles after the write,
    // and every BIST_STATUS must then show its bank's result again.
    task reset_after_ack(int kind, string what, int cycles, int target, bit watch_banks,
                         int ring_delay, output int landed, output logic [15:0] status);
      real         stored_ns;
      real         ready_ns;
      real         edge_ns;
      real         delay_ns;
      longint      opened;
      int          reads [$];
      int          id;
      logic [15:0] data;
      opened = reopen_count;
      command_write(kind, stored_ns);
      ready_ns = clk_edge_after(stored_ns) + cycles * period_ns;
      edge_ns  = ready_ns + (target - RESET_LANDING - ACK_TO_READY) * period_ns;

      if (ring_delay > 0) begin
        clk_wait(ring_delay);
        ring_reset();
        for (int bank = 0; bank < 4; bank++) begin
          ring_read(1 + bank, 0, data);
          if (data != bank_results[bank]) begin
            fail($sformatf("%s, after a ring reset: bank %0d BIST_STATUS %04h, expected %04h",
                           what, bank, data, bank_results[bank]));
          end
        end
      end

      delay_ns = edge_ns - period_ns / 2.0 - $realtime;
      if (delay_ns <= 0.0) begin
        fail($sformatf("%s: the ring took too long to return the command write", what));
        delay_ns = 0.0;
      end
      #(delay_ns);

      // Bank results read while the reset acts
      if (watch_banks) begin
        for (int k = 0; k < 8; k++) begin
          ring_send(1'b0, 1 + k % 4, 0, 16'h0000, id);
          reads.push_back(id);
        end
      end
      core_reset();

      if (reopen_count > opened && reopen_ns > ready_ns - 3.0 * period_ns &&
          reopen_ns < ready_ns + 3.0 * period_ns) begin
        ack_predictions++;
        if (reopen_ns != ready_ns) begin
          ack_misses++;
        end
        ready_ns = reopen_ns;
      end
      landed = $rtoi($floor((core_fall_ns - period_ns / 4.0 + RESET_LANDING * period_ns -
                             (ready_ns - ACK_TO_READY * period_ns)) / period_ns + 0.5));

      foreach (reads[k]) begin
        ring_wait(reads[k], data);
        bank_result_check($sformatf("%s, reset %0d cycles after the acknowledge", what, landed),
                          k % 4, data, 1'b0);
      end
      wait_open(what);
      command_poll(what, status);
    endtask

    // Either the whole result or aborted alone, by where the reset landed
    function void ack_result_check(string what, int landed, logic [15:0] status,
                                   logic [8:0] whole);
      string where;
      where = $sformatf("%s, core reset %0d cycles after the acknowledge", what, landed);
      if (status[1]) begin
        fail($sformatf("%s: STATUS %04h, still busy", where, status));
      end
      if (status[10:2] != whole && status[10:2] != RESULT_ABORTED) begin
        fail($sformatf("%s: STATUS %04h, neither the whole result %03h nor aborted alone", where,
                       status, whole));
      end else if (landed <= -ACK_MARGIN && status[10:2] != RESULT_ABORTED) begin
        fail($sformatf("%s: STATUS %04h, expected aborted alone", where, status));
      end else if (landed > ACK_MARGIN && status[10:2] != whole) begin
        fail($sformatf("%s: STATUS %04h, expected the whole result %03h in bits 10:2", where,
                       status, whole));
      end
    endfunction

    // Core reset landing at each cycle from a little before the acknowledge to
    // 40 cycles after it, a cycle missed by the prediction being tried again
    task ack_sweep(int kind, string what, int first, int last, logic [8:0] whole,
                   output int cycles);
      logic [15:0] status;
      int          landed;
      int          whole_count;
      bit          seen [int];
      int          missing [$];
      command_length(kind, what, cycles, status);
      whole_count = 0;
      for (int target = first; target <= last; target++) begin
        reset_after_ack(kind, what, cycles, target, 1'b0, 0, landed, status);
        ack_result_check(what, landed, status, whole);
        seen[landed] = 1'b1;
        whole_count += (status[10:2] == whole);
      end
      for (int target = first; target <= last; target++) begin
        if (!seen.exists(target)) begin
          missing.push_back(target);
        end
      end
      foreach (missing[k]) begin
        reset_after_ack(kind, what, cycles, missing[k], 1'b0, 0, landed, status);
        ack_result_check(what, landed, status, whole);
        seen[landed] = 1'b1;
        if (!seen.exists(missing[k])) begin
          fail($sformatf("%s: no core reset landed %0d cycles after the acknowledge", what,
                         missing[k]));
        end
      end
      note($sformatf("%s: %0d core resets from %0d to %0d cycles after the acknowledge", what,
                     last - first + 1 + missing.size(), first, last));
      note($sformatf("%s: %0d kept the whole result, %0d of %0d reopenings seen as predicted",
                     what, whole_count, ack_predictions - ack_misses, ack_predictions));
    endtask

    // A bank's BIST_STATUS is either its whole result or 0
    logic [15:0] bank_results [4] = '{default: 16'h0001};

    function void bank_result_check(string what, int bank, logic [15:0] data, bit cleared);
      if (data != 16'h0000 && (cleared || data != bank_results[bank])) begin
        fail($sformatf("%s: bank %0d BIST_STATUS %04h, expected %s", what, bank, data,
                       cleared ? "0" : $sformatf("%04h or 0", bank_results[bank])));
      end
    endfunction

    // BIST with the ring reset held for its minimum length some cycles after
    // the command write. Node 0 then sees the command running and asks for
    // its result with code 0.
    task bist_ring_reset(string what, int delay, logic [8:0] whole);
      logic [15:0] status;
      logic [15:0] expected;
      logic [15:0] data;
      longint      start;
      wait_not_busy(what);
      read_status(status);
      if (status[1:0] != 2'b01) begin
        fail($sformatf("%s: STATUS %04h before the command, expected open and not busy", what,
                       status));
      end
      command_start(BIST);
      ring_write(0, 5, BIST);
      clk_wait(delay);
      ring_reset();

      start = cycle;
      do begin
        clk_wait(300);
        read_status(status);
        if (cycle - start > COMMAND_TIMEOUT) begin
          fail($sformatf("%s did not end", what));
          break;
        end
      end while (status[1]);
      command_effect();

      expected = {5'd0, whole, 2'b01};
      if (status != expected) begin
        fail($sformatf("%s: STATUS %04h, expected %04h", what, status, expected));
      end
      ring_read(0, 5, data);
      if (data != 16'd0) begin
        fail($sformatf("%s: COMMAND reads %04h", what, data));
      end
      for (int bank = 0; bank < 4; bank++) begin
        ring_read(1 + bank, 0, data);
        if (data != bank_results[bank]) begin
          fail($sformatf("%s: bank %0d BIST_STATUS %04h, expected %04h", what, bank, data,
                         bank_results[bank]));
        end
      end
      note($sformatf("%s: STATUS %04h", what, status));
    endtask

    // ==========================================================================
    // Blocks
    // ==========================================================================

    function int tile_at(int bank, int set, int tag);
      return (tag << 7) | (set << 2) | bank;
    endfunction

    function logic [33:0] line_of(int tile);
      return core_line_base() + tile;
    endfunction

    function block_t make_block(int tile, int quad, logic [15:0] coverage, logic [2:0] func,
                                          logic [2:0] op_sfail, logic [2:0] op_zfail,
                                          logic [2:0] op_zpass, logic [7:0] ref_value,
                                          logic [7:0] wmask);
      block_t b;
      b           = '0;
      b.tile      = 14'(tile);
      b.quad      = 2'(quad);
      b.coverage     = coverage;
      b.zpass     = 16'hFFFF;
      b.ref_value = ref_value;
      b.cmask     = 8'hFF;
      b.wmask     = wmask;
      b.func      = func;
      b.op_sfail  = op_sfail;
      b.op_zfail  = op_zfail;
      b.op_zpass  = op_zpass;
      return b;
    endfunction

    function block_t random_block(int tile);
      block_t b;
      line_t  now;
      int     p;
      b      = '0;
      b.tile = 14'(tile);
      b.quad = 2'(below(4));
      case (below(20))
        0:          b.coverage = 16'h0000;
        1, 2, 3:    b.coverage = 16'hFFFF;
        4, 5:       b.coverage = 16'(rand32() & rand32());
        default:    b.coverage = 16'(rand32());
      endcase
      b.zpass = chance(60) ? 16'hFFFF : 16'(rand32());
      b.face  = below(2);
      now     = surface_read(tile);
      p       = pixel_index(b.quad, below(16));
      b.ref_value = chance(50) ? now[8*p +: 8] : 8'(rand32());
      case (below(10))
        0, 1, 2, 3, 4: b.cmask = 8'hFF;
        5, 6:          b.cmask = 8'(rand32());
        7:             b.cmask = 8'h0F;
        8:             b.cmask = 8'hF0;
        default:       b.cmask = 8'h00;
      endcase
      case (below(10))
        0, 1, 2, 3, 4: b.wmask = 8'hFF;
        5, 6, 7:       b.wmask = 8'(rand32());
        8:             b.wmask = 8'h00;
        default:       b.wmask = 8'(1 << below(8));
      endcase
      b.func     = 3'(below(8));
      b.op_sfail = 3'(below(8));
      b.op_zfail = 3'(below(8));
      b.op_zpass = 3'(below(8));
      return b;
    endfunction

    // A block that changes every covered pixel
    function block_t dirty_block(int tile);
      return make_block(tile, below(4), 16'(rand32()) | 16'h0001, FUNC_ALWAYS, OP_KEEP, OP_KEEP,
                        OP_INCR_WRAP, 8'd0, 8'hFF);
    endfunction

    // A block that writes no plane
    function block_t clean_block(int tile);
      block_t b;
      b       = random_block(tile);
      b.wmask = 8'h00;
      return b;
    endfunction

    task send(int port, block_t b, bit wait_free = 1'b0, bit wait_victim = 1'b0);
      item_t item;
      item.block       = b;
      item.pair        = 1'b0;
      item.wait_free   = wait_free;
      item.wait_victim = wait_victim;
      item.case_check  = 1'b0;
      item.case_pass  = '0;
      send_queue[port].push_back(item);
    endtask

    function logic [15:0] depth_request(bit write, int group, int state);
      return {write, 3'(state), 12'(group)};
    endfunction

    task depth_random(int count, int groups);
      for (int i = 0; i < count; i++) begin
        depth_send_queue.push_back(depth_request(chance(45), below(groups), below(8)));
      end
    endtask

    // ==========================================================================
    // Tile pools
    // ==========================================================================
    // Hot tiles take sets 0 to 3 of every bank with two tags, so they are never
    // evicted. Each port's private tiles take their own sets, so misses of the
    // two ports never meet in one set. Fresh tiles use tags 96 to 127.

    int hot_tiles [$];
    int private_tiles [2][$];
    int fresh_count = 0;

    task build_pools(int private_tags);
      hot_tiles.delete();
      private_tiles[0].delete();
      private_tiles[1].delete();
      for (int bank = 0; bank < 4; bank++) begin
        for (int set = 0; set < 4; set++) begin
          for (int tag = 0; tag < 2; tag++) begin
            hot_tiles.push_back(tile_at(bank, set, tag));
          end
        end
        for (int set = 4; set < 32; set++) begin
          for (int tag = 0; tag < private_tags; tag++) begin
            private_tiles[set < 18 ? 0 : 1].push_back(tile_at(bank, set, tag));
          end
        end
      end
    endtask

    function int fresh_tile();
      int k;
      k = fresh_count++;
      return tile_at(k % 4, (k / 4) % 32, 96 + (k / 128) % 32);
    endfunction

    function int pick_tile(int port, int hot_pct);
      if (chance(hot_pct)) begin
        return hot_tiles[below(hot_tiles.size())];
      end
      return private_tiles[port][below(private_tiles[port].size())];
    endfunction

    task mixed_phase(int per_port, int hot_pct);
      for (int i = 0; i < per_port; i++) begin
        for (int port = 0; port < 2; port++) begin
          send(port, random_block(pick_tile(port, hot_pct)));
        end
      end
    endtask

    // ==========================================================================
    // Probes
    // ==========================================================================

    // Isolated hits on resident tiles, some while the other port works in
    // another bank, for the hit latency class
    task hit_probes(int count);
      int port;
      int tile;
      int other_bank;
      offer_pct     = '{100, 100};
      rsp_ready_pct = '{100, 100};
      for (int i = 0; i < count; i++) begin
        drain();
        port = i % 2;
        tile = -1;
        for (int attempt = 0; attempt < 64 && tile < 0; attempt++) begin
          tile = hot_tiles[below(hot_tiles.size())];
          if (!cache_resident(tile) || !cache_known(tile)) begin
            tile = -1;
          end
        end
        if (tile < 0) begin
          tile = hot_tiles[below(hot_tiles.size())];
          send(port, random_block(tile));
          continue;
        end
        if (i % 4 == 3) begin
          other_bank = (tile % 4 + 1 + below(3)) % 4;
          for (int k = 0; k < 6; k++) begin
            send(1 - port, random_block(tile_at(other_bank, 0, 0)));
          end
          clk_wait(3);
        end
        send(port, random_block(tile));
      end
      drain();
    endtask

    // Blocks that show the core's STENCIL_CTRL in their pass masks
    task face_probe(int tile);
      block_t b;
      b = make_block(tile, 0, 16'hFFFF, FUNC_NEVER, OP_INVERT, OP_KEEP, OP_KEEP, 8'h00, 8'hFF);
      send(0, b);
      b.face = 1'b1;
      b.quad = 2'd1;
      send(0, b);
      drain();
    endtask

    // A miss on a fresh tile, whose address shows the core's base
    task base_probe();
      send(1, random_block(fresh_tile()));
      drain();
    endtask

    // A fresh tile whose L2 line is uniform, tested for equality over all pixels
    task value_probe(int port);
      int    tile;
      line_t now;
      for (int attempt = 0; attempt < 4000; attempt++) begin
        tile = fresh_tile();
        now  = surface_read(tile);
        if (line_uniform(now) && now[7:0] != core_regs[4][7:0]) begin
          break;
        end
      end
      for (int quad = 0; quad < 4; quad++) begin
        send(port, make_block(tile, quad, 16'hFFFF, FUNC_EQUAL, OP_KEEP, OP_KEEP, OP_KEEP, now[7:0],
                              8'hFF));
      end
      drain();
    endtask

    // ==========================================================================
    // Run start, figures and end
    // ==========================================================================

    function void lane_self_check();
      logic [63:0] vectors [CASE_DEPTH];
      logic [63:0] v;
      logic [8:0]  out;
      int          count;
      for (int i = 0; i < CASE_DEPTH; i++) begin
        vectors[i] = '1;
      end
      $readmemh(CASE_LANES, vectors);
      count = 0;
      for (int i = 0; i < CASE_DEPTH; i++) begin
        v = vectors[i];
        if (v == '1) begin
          break;
        end
        count++;
        out = v[48] ? lane(v[7:0], v[47], v[15:8], v[23:16], v[31:24], v[34:32], v[37:35], v[40:38],
                           v[43:41]) : {1'b0, v[7:0]};
        if (out != {v[57], v[56:49]}) begin
          fail($sformatf("bench lane model differs from the reference model on vector %0d", i));
          break;
        end
      end
      if (count < 100) begin
        fail($sformatf("%s holds %0d lane vectors", CASE_LANES, count));
      end
    endfunction

    task start_run();
      logic [15:0] status;
      scoreboard_init();
      lane_self_check();
      core_hold     = 1'b1;
      offer_in_hold = 1'b1;
      ring_hold     = 1'b1;

      // Accesses waiting from the start, taken when the ports open
      send(0, random_block(tile_at(0, 1, 3)));
      send(1, random_block(tile_at(3, 2, 4)));
      depth_send_queue.push_back(depth_request(1'b1, 9, 6));
      depth_send_queue.push_back(depth_request(1'b0, 9, 0));

      // Both resets asserted from time 0; the ring is released first and sets
      // the surface, which the core copies at the end of its sweeps
      repeat (RING_RESET_MIN) begin
        @(posedge ring_clk);
      end
      ring_reset_release();
      set_surface(SURFACE_BASE);
      config_write(4, CLEAR_SETTING);
      core_reset_release();
      wait_open("power-up");
      drain();
      expect_open("power-up");
      note($sformatf("run %s seed %0d: ports open, surface at %010h", test, seed,
                     {SURFACE_BASE, 6'd0}));
    endtask

    task report_hits(string where, bit required);
      if (hit_samples == 0) begin
        if (required) begin
          fail($sformatf("%s: no hit of the latency class was seen", where));
        end
        return;
      end
      for (int bank = 0; bank < 4; bank++) begin
        note($sformatf("hit latency bank %0d: %0d hits, %0d to %0d cycles", bank,
                       hit_samples_bank[bank], hit_latency_min_bank[bank], hit_latency_bank[bank]));
      end
      $display("FIGURE hit_latency_max_cycles %0d", hit_latency_max);
    endtask

    // ==========================================================================
    // Run random
    // ==========================================================================

    task rob_limit();
      longint start;
      longint base_accepted;
      drain();
      rsp_ready_pct = '{0, 100};
      offer_pct     = '{100, 100};
      base_accepted = accepted[0];
      for (int i = 0; i < OUTSTANDING_MAX + 8; i++) begin
        send(0, random_block(hot_tiles[below(hot_tiles.size())]));
      end
      for (int i = 0; i < 80; i++) begin
        send(1, random_block(private_tiles[1][below(private_tiles[1].size())]));
      end
      start = cycle;
      while (send_queue[1].size() > 0 || outstanding(1) > 0) begin
        @(posedge clk);
        if (cycle - start > 20000) begin
          fail("port 1 stopped while port 0 held its responses");
          break;
        end
      end
      clk_wait(100);
      if (accepted[0] - base_accepted != OUTSTANDING_MAX) begin
        fail($sformatf("port 0 took %0d blocks with its responses held, expected %0d",
                       accepted[0] - base_accepted, OUTSTANDING_MAX));
      end
      rsp_ready_pct = '{100, 100};
      drain();
    endtask

    task face_phase();
      logic [1:0] settings [3] = '{2'b00, 2'b01, 2'b10};
      foreach (settings[k]) begin
        flush();
        config_write(3, {14'd0, settings[k]});
        mixed_phase(300, 60);
        drain();
      end
      flush();
      config_write(3, 16'h0003);
    endtask

    // Both ports at once on the same pixels of one tile
    task pair_phase(int count);
      item_t item;
      int    tile;
      drain();
      offer_pct     = '{100, 100};
      rsp_ready_pct = '{100, 100};
      for (int i = 0; i < count; i++) begin
        tile = fresh_tile();
        for (int port = 0; port < 2; port++) begin
          item.block          = random_block(tile);
          item.block.quad     = 2'(i % 4);
          item.block.coverage = 16'hFFFF;
          item.block.wmask    = 8'hFF;
          item.pair           = 1'b1;
          item.wait_free      = 1'b0;
          item.wait_victim    = 1'b0;
          item.case_check     = 1'b0;
          send_queue[port].push_back(item);
        end
      end
      drain();
    endtask

    task test_random();
      start_run();
      build_pools(8);
      l2_aw_ready_pct      = 70;
      l2_w_ready_pct       = 80;
      l2_ar_ready_pct      = 80;
      l2_r_gap_pct         = 10;
      l2_b_ready_pct       = 80;
      l2_read_latency_min  = 7;
      l2_read_latency_max  = 41;
      l2_write_latency_min = 4;
      l2_write_latency_max = 30;
      offer_pct            = '{90, 85};
      rsp_ready_pct        = '{85, 75};
      depth_offer_pct      = 30;
      depth_ready_pct      = 70;
      depth_random(600, GROUPS);
      mixed_phase(3000, 55);
      drain();
      note("random: mixed traffic done");
      hit_probes(96);
      rob_limit();
      face_phase();
      pair_phase(24);
      flush();
      report_hits("random", 1'b1);
    endtask

    // ==========================================================================
    // Runs stream and peak
    // ==========================================================================

    function block_t stream_block(int tile);
      block_t b;
      b           = random_block(tile);
      b.coverage     = 16'(rand32() | rand32());
      b.func      = chance(70) ? FUNC_ALWAYS : 3'(below(8));
      b.op_sfail  = OP_DECR_WRAP;
      b.op_zfail  = OP_INVERT;
      b.op_zpass  = OP_INCR_WRAP;
      b.wmask     = 8'hFF;
      return b;
    endfunction

    // Rate of a back-to-back stream from the first to the last acceptance. With
    // two ports on one tile, each port keeps to its own two quadrants.
    task stream(int ports, int tiles [$], int count, output real rate);
      longint first;
      longint last;
      longint base [2];
      int     port;
      block_t b;
      for (int k = 0; k < tiles.size(); k++) begin
        send(k % ports, stream_block(tiles[k]));
      end
      drain();
      base = '{accepted[0], accepted[1]};
      for (int i = 0; i < count; i++) begin
        port = i % ports;
        if (ports == 1) begin
          b = stream_block(tiles[i % tiles.size()]);
        end else begin
          b = stream_block(tiles[port % tiles.size()]);
          if (tiles.size() == 1) begin
            b.quad = 2'(2 * port + below(2));
          end
        end
        send(port, b);
      end
      while (accepted[0] + accepted[1] == base[0] + base[1]) begin
        @(posedge clk);
      end
      first = cycle - 1;
      while (accepted[0] + accepted[1] < base[0] + base[1] + count) begin
        @(posedge clk);
      end
      last = cycle - 1;
      rate = (last > first) ? real'(count - 1) / real'(last - first) : 0.0;
      drain();
    endtask

    task test_stream();
      real rate;
      int  tiles [$];
      start_run();
      offer_pct     = '{100, 100};
      rsp_ready_pct = '{100, 100};

      tiles = '{tile_at(3, 7, 9)};
      stream(1, tiles, 2000, rate);
      note($sformatf("stream on one tile of bank 3: %0.3f blocks per cycle", rate));
      $display("FIGURE stream_blocks_per_cycle %0.3f", rate);

      for (int bank = 0; bank < 3; bank++) begin
        tiles = '{tile_at(bank, 7, 9)};
        stream(1, tiles, 400, rate);
        note($sformatf("stream on one tile of bank %0d: %0.3f blocks per cycle", bank, rate));
      end
      tiles = '{tile_at(3, 8, 2), tile_at(3, 9, 2)};
      stream(1, tiles, 600, rate);
      note($sformatf("two tiles alternating in bank 3: %0.3f blocks per cycle", rate));
      tiles = '{tile_at(3, 8, 2), tile_at(3, 8, 3)};
      stream(1, tiles, 600, rate);
      note($sformatf("two tiles of one set alternating in bank 3: %0.3f blocks per cycle", rate));
      tiles = '{tile_at(2, 10, 1)};
      stream(2, tiles, 800, rate);
      note($sformatf("both ports on one tile of bank 2: %0.3f blocks per cycle", rate));
      tiles = '{tile_at(1, 11, 1), tile_at(1, 12, 1)};
      stream(2, tiles, 800, rate);
      note($sformatf("both ports on one bank: %0.3f blocks per cycle", rate));

      report_hits("stream", 1'b0);
      flush();
    endtask

    // Two blocks per cycle: each port alternates between one tile in each of two banks
    task peak(int banks [4], output real rate);
      int     tiles [4];
      longint start;
      longint base;
      for (int k = 0; k < 4; k++) begin
        tiles[k] = tile_at(banks[k], 3, 5 + k);
        send(k / 2, stream_block(tiles[k]));
      end
      drain();
      for (int i = 0; i < 3000; i++) begin
        send(0, stream_block(tiles[i % 2]));
        send(1, stream_block(tiles[2 + i % 2]));
      end
      while (send_queue[0].size() > 2600 || send_queue[1].size() > 2600) begin
        @(posedge clk);
      end
      start = cycle;
      base  = accepted[0] + accepted[1];
      clk_wait(2000);
      if (send_queue[0].size() == 0 || send_queue[1].size() == 0) begin
        fail("peak window ran out of blocks");
      end
      rate = real'(accepted[0] + accepted[1] - base) / real'(cycle - start);
      drain();
    endtask

    task test_peak();
      real rate;
      start_run();
      offer_pct     = '{100, 100};
      rsp_ready_pct = '{100, 100};
      peak('{0, 1, 2, 3}, rate);
      note($sformatf("peak, port 0 on banks 0 and 1, port 1 on banks 2 and 3: %0.3f blocks per cycle",
                     rate));
      $display("FIGURE peak_blocks_per_cycle %0.3f", rate);
      peak('{0, 2, 1, 3}, rate);
      note($sformatf("peak, port 0 on banks 0 and 2, port 1 on banks 1 and 3: %0.3f blocks per cycle",
                     rate));
      peak('{3, 0, 1, 2}, rate);
      note($sformatf("peak, port 0 on banks 3 and 0, port 1 on banks 1 and 2: %0.3f blocks per cycle",
                     rate));
      flush();
    endtask

    // ==========================================================================
    // Run virus
    // ==========================================================================
    // Every tile visit is four full-coverage blocks, one per quadrant, on a
    // tile that misses. Port 0 visits banks 0, 1, 2, 3 in turn and port 1
    // banks 2, 3, 0, 1, so at two blocks per cycle each bank takes one missing
    // tile every eight cycles and the AXI port one R and one W beat per cycle.
    // The ports keep to their own sets, 0 to 15 and 16 to 31, and each set
    // cycles through eight tags, twice its ways, so every visit misses and
    // every victim is dirty. Visits alternate increment-wrap and invert, and
    // each tile alternates from one pass to the next. The window opens once
    // every bank has written a dirty line to the L2 and closes with the last
    // block accepted.

    localparam int VIRUS_TAGS      = 8;
    localparam int VIRUS_POOL      = 16 * VIRUS_TAGS;
    localparam int VIRUS_BLOCKS    = 5120;
    localparam int VIRUS_WINDOW    = 2000;
    localparam int VIRUS_READ_MIN  = 8;
    localparam int VIRUS_READ_MAX  = 32;

    int virus_pool [2][4][$];

    // Tiles whose L2 lines are not uniform, so that every eviction writes two
    // beats. Increment-wrap and invert change every pixel alike and keep them so.
    task virus_pools();
      int    tile;
      int    tag;
      line_t now;
      for (int port = 0; port < 2; port++) begin
        for (int bank = 0; bank < 4; bank++) begin
          virus_pool[port][bank].delete();
        end
      end
      for (int port = 0; port < 2; port++) begin
        for (int bank = 0; bank < 4; bank++) begin
          for (int k = 0; k < 16; k++) begin
            tag = 32 + 32 * port;
            for (int found = 0; found < VIRUS_TAGS; tag++) begin
              tile = tile_at(bank, 16 * port + k, tag);
              now  = surface_read(tile);
              if (!line_uniform(now)) begin
                virus_pool[port][bank].push_back(tile);
                found++;
              end
            end
          end
        end
      end
    endtask

    function int virus_tile(int port, int bank, int visit);
      int set;
      int round;
      set   = visit % 16;
      round = (visit / 16) % VIRUS_TAGS;
      return virus_pool[port][bank][VIRUS_TAGS * set + round];
    endfunction

    task virus_visit(int port, int tile, bit invert);
      block_t b;
      for (int quad = 0; quad < 4; quad++) begin
        b = make_block(tile, quad, 16'hFFFF, FUNC_ALWAYS, OP_KEEP, OP_KEEP,
                       invert ? OP_INVERT : OP_INCR_WRAP, 8'(rand32()), 8'hFF);
        send(port, b);
      end
    endtask

    task test_virus();
      int     bank;
      int     visit;
      longint total;
      longint seen;
      longint start;
      longint finish;
      longint blocks;
      longint beats;
      longint beats_end;
      longint reads;
      longint writes;
      longint reads_end;
      longint writes_end;
      longint virus_accepted;
      real    finish_ns;
      real    block_rate;
      real    beat_rate;

      start_run();
      l2_full_rate(VIRUS_READ_MIN, VIRUS_READ_MAX);
      l2_plusargs();
      offer_pct     = '{100, 100};
      rsp_ready_pct = '{100, 100};
      virus_pools();
      hot_tiles.delete();
      for (int b = 0; b < 4; b++) begin
        hot_tiles.push_back(tile_at(b, 0, 0));
        hot_tiles.push_back(tile_at(b, 0, 1));
      end
      note($sformatf("virus: L2 read latency %0d to %0d cycles, no stall", l2_read_latency_min,
                     l2_read_latency_max));

      predict_begin();
      virus_accepted = accepted[0] + accepted[1];
      total          = virus_accepted + 2 * VIRUS_BLOCKS;
      l2_first_write_restart();
      for (int n = 0; n < VIRUS_BLOCKS / 4; n++) begin
        for (int port = 0; port < 2; port++) begin
          bank  = (n + 2 * port) % 4;
          visit = n / 4;
          virus_visit(port, virus_tile(port, bank, visit),
                      (visit + visit / VIRUS_POOL) % 2 == 1);
        end
      end

      // Window
      while (!l2_every_bank_written() && accepted[0] + accepted[1] < total) begin
        @(posedge clk);
      end
      start  = cycle;
      blocks = accepted[0] + accepted[1];
      reads  = l2_read_beats;
      writes = l2_write_beats;
      read_latency_restart();
      $display("FIGURE virus_window_start_ns %0.1f", $realtime);
      seen       = blocks;
      finish     = cycle;
      finish_ns  = $realtime;
      reads_end  = reads;
      writes_end = writes;
      while (accepted[0] + accepted[1] < total) begin
        @(posedge clk);
        if (accepted[0] + accepted[1] != seen) begin
          seen       = accepted[0] + accepted[1];
          finish     = cycle;
          finish_ns  = $realtime;
          reads_end  = l2_read_beats;
          writes_end = l2_write_beats;
        end
      end
      $display("FIGURE virus_window_end_ns %0.1f", finish_ns);
      if (finish - start < VIRUS_WINDOW) begin
        fail($sformatf("virus window of %0d cycles, expected at least %0d", finish - start,
                       VIRUS_WINDOW));
      end
      block_rate = real'(seen - blocks) / real'(finish - start);
      beat_rate  = real'(reads_end + writes_end - reads - writes) / real'(finish - start);
      note($sformatf("virus: %0d cycles, %0.3f blocks and %0.3f AXI beats per cycle, %0d R and %0d W beats",
                     finish - start, block_rate, beat_rate, reads_end - reads, writes_end - writes));
      note($sformatf("virus: L2 reads answered %0d to %0d cycles after AR in the window",
                     l2_latency_seen_min, l2_latency_seen_max));
      $display("FIGURE virus_blocks_per_cycle %0.3f", block_rate);
      $display("FIGURE axi_beats_per_cycle %0.3f", beat_rate);

      // Every visit a miss, every victim written
      predict_end("virus");
      blocks = accepted[0] + accepted[1] - virus_accepted;
      if (predicted_misses != blocks / 4) begin
        fail($sformatf("virus: %0d of %0d visits missed", predicted_misses, blocks / 4));
      end
      if (predicted_uniform != 0) begin
        fail($sformatf("virus: %0d victims were uniform", predicted_uniform));
      end
      note($sformatf("virus: %0d visits, %0d L2 reads, %0d L2 writes", blocks / 4, predicted_reads,
                     predicted_writes));
      hit_probes(64);
      report_hits("virus", 1'b1);
      flush();
    endtask

    // ==========================================================================
    // Run miss
    // ==========================================================================

    int l2_reads_before;
    int l2_writes_before;

    task predict_begin();
      drain();
      prediction_start();
      l2_reads_before  = l2_reads;
      l2_writes_before = l2_writes;
    endtask

    task predict_end(string what);
      drain();
      clk_wait(200);
      if (!prediction_valid) begin
        fail($sformatf("%s: cache order became ambiguous", what));
      end else if (l2_reads - l2_reads_before != predicted_reads ||
                   l2_writes - l2_writes_before != predicted_writes) begin
        fail($sformatf("%s: %0d L2 reads and %0d writes, expected %0d and %0d", what,
                       l2_reads - l2_reads_before, l2_writes - l2_writes_before, predicted_reads,
                       predicted_writes));
      end
    endtask

    // Blocks of the reference model's case file on port 0, then a flush, with
    // the write-back of every line held against the model's. The model takes
    // the pointer's way as victim, so a block whose miss would find that way
    // in use waits until it is free.
    task case_phase();
      logic [111:0] blocks [CASE_DEPTH];
      logic [527:0] writes [CASE_DEPTH];
      item_t        item;
      int           count;
      int           tile;
      longint       line;
      line_t        expected [longint][$];
      for (int i = 0; i < CASE_DEPTH; i++) begin
        blocks[i] = '1;
        writes[i] = '1;
      end
      $readmemh(CASE_BLOCKS, blocks);
      $readmemh(CASE_WRITES, writes);

      // The model starts from empty lines and a table with no uniform tile
      flush();
      l2_write_log.delete();
      l2_logging    = 1'b1;
      offer_pct     = '{100, 100};
      rsp_ready_pct = '{100, 100};
      count         = 0;
      for (int i = 0; i < CASE_DEPTH && blocks[i] != '1; i++) begin
        item.block       = blocks[i][95:0];
        item.pair        = 1'b0;
        item.wait_free   = 1'b0;
        item.wait_victim = 1'b1;
        item.case_check  = 1'b1;
        item.case_pass   = blocks[i][111:96];
        send_queue[0].push_back(item);
        count++;
      end
      if (count < 100) begin
        fail($sformatf("%s holds %0d blocks", CASE_BLOCKS, count));
      end
      flush();
      l2_logging = 1'b0;
      for (int i = 0; i < CASE_DEPTH && writes[i] != '1; i++) begin
        line = line_of(writes[i][527:512]);
        expected[line].push_back(writes[i][511:0]);
      end
      foreach (expected[key]) begin
        if (!l2_write_log.exists(key) || l2_write_log[key].size() != expected[key].size()) begin
          fail($sformatf("case file: tile %0d written %0d times, the reference model %0d times",
                         key - core_line_base(), l2_write_log.exists(key) ? l2_write_log[key].size() : 0,
                         expected[key].size()));
        end else begin
          for (int k = 0; k < expected[key].size(); k++) begin
            if (l2_write_log[key][k] != expected[key][k]) begin
              fail($sformatf("case file: write %0d of tile %0d differs from the reference model", k,
                             key - core_line_base()));
            end
          end
        end
      end
      foreach (l2_write_log[key]) begin
        if (!expected.exists(key)) begin
          fail($sformatf("case file: tile %0d written, the reference model writes it never",
                         key - core_line_base()));
        end
      end
      note($sformatf("case file: %0d blocks, %0d lines written", count, expected.size()));
    endtask

    // R1: a write to a clean line, then at once a miss in its set. The written
    // line is in use, so the miss takes the next way, and the line is written
    // back when a later miss evicts it. Then a miss, and at once blocks on
    // the victim's tile and on a tile still resident.
    task r1_phase(int bank, int set);
      int t [8];
      for (int k = 0; k < 8; k++) begin
        t[k] = tile_at(bank, set, 16 + k);
      end
      predict_begin();
      for (int k = 0; k < 4; k++) begin
        send(0, clean_block(t[k]));
      end
      drain();
      send(0, dirty_block(t[0]));
      send(0, dirty_block(t[4]));
      drain();
      if (!cache_resident(t[0]) || cache_resident(t[1])) begin
        fail("R1: the write and the miss behind it were not accepted back to back");
      end
      if (writes_of(line_of(t[0])) != 0) begin
        fail($sformatf("R1: the line of tile %0d was evicted while a block on it was in flight",
                       t[0]));
      end
      for (int k = 5; k < 8; k++) begin
        send(0, dirty_block(t[k]));
      end
      drain();
      if (writes_of(line_of(t[0])) != 1) begin
        fail($sformatf("R1: tile %0d, written to while clean and then evicted, was written back %0d times",
                       t[0], writes_of(line_of(t[0]))));
      end
      send(0, dirty_block(t[0]));
      send(0, dirty_block(t[4]));
      send(0, dirty_block(t[7]));
      send(0, dirty_block(t[5]));
      predict_end($sformatf("R1 bank %0d set %0d", bank, set));
    endtask

    // A tile made uniform, evicted to the table, filled from it, made mixed and
    // evicted again. Each miss that the pointer sends to a way with blocks
    // still outstanding waits for a drain.
    task uniform_phase(int bank, int set);
      int t [6];
      for (int k = 0; k < 6; k++) begin
        t[k] = tile_at(bank, set, 24 + k);
      end
      predict_begin();
      for (int quad = 0; quad < 4; quad++) begin
        send(0, make_block(t[0], quad, 16'hFFFF, FUNC_ALWAYS, OP_REPLACE, OP_REPLACE, OP_REPLACE,
                           8'h5A, 8'hFF));
      end
      for (int k = 1; k < 5; k++) begin
        send(0, dirty_block(t[k]), 1'b0, 1'b1);
      end
      drain();
      if (writes_of(line_of(t[0])) != 0) begin
        fail($sformatf("uniform tile %0d was written to the L2 on eviction", t[0]));
      end
      for (int quad = 0; quad < 4; quad++) begin
        send(0, make_block(t[0], quad, 16'hFFFF, FUNC_EQUAL, OP_KEEP, OP_KEEP, OP_INCR_WRAP, 8'h5A,
                           8'hFF));
      end
      drain();
      if (reads_of(line_of(t[0])) != 1) begin
        fail($sformatf("uniform tile %0d was read %0d times from the L2", t[0],
                       reads_of(line_of(t[0]))));
      end
      send(0, dirty_block(t[0]));
      for (int k = 1; k < 6; k++) begin
        send(0, dirty_block(t[k]), 1'b0, 1'b1);
      end
      predict_end($sformatf("uniform tiles bank %0d set %0d", bank, set));
    endtask

    // R8: the victim's write held on AW while its tile is requested again
    task r8_phase(int bank, int set, bit hold_w);
      int t [6];
      for (int k = 0; k < 6; k++) begin
        t[k] = tile_at(bank, set, 40 + k);
      end
      predict_begin();
      for (int k = 0; k < 4; k++) begin
        send(0, dirty_block(t[k]));
      end
      drain();
      l2_aw_stop = 1'b1;
      if (hold_w) begin
        l2_w_ready_pct = 0;
      end
      send(0, dirty_block(t[4]));
      send(0, dirty_block(t[0]));
      send(0, dirty_block(t[1]));
      clk_wait(400);
      if (outstanding(0) == 0) begin
        fail("R8: the block on the evicted tile returned while its write was held");
      end
      l2_aw_stop     = 1'b0;
      l2_w_ready_pct = 100;
      predict_end($sformatf("R8 bank %0d set %0d", bank, set));
    endtask

    bit aw_toggle_stop = 1'b0;

    task miss_random_phase(int per_port);
      l2_aw_ready_pct      = 30;
      l2_w_ready_pct       = 50;
      l2_ar_ready_pct      = 40;
      l2_r_gap_pct         = 30;
      l2_b_ready_pct       = 50;
      l2_read_latency_min  = 21;
      l2_read_latency_max  = 121;
      l2_write_latency_min = 10;
      l2_write_latency_max = 80;
      offer_pct            = '{80, 90};
      rsp_ready_pct        = '{70, 80};
      build_pools(16);
      aw_toggle_stop = 1'b0;
      fork
        begin
          while (!aw_toggle_stop) begin
            clk_wait(700);
            l2_aw_stop = 1'b1;
            clk_wait(200);
            l2_aw_stop = 1'b0;
          end
        end
      join_none
      for (int i = 0; i < per_port; i++) begin
        for (int port = 0; port < 2; port++) begin
          send(port, random_block(pick_tile(port, 10)));
        end
      end
      drain();
      aw_toggle_stop = 1'b1;
      clk_wait(1000);
      l2_aw_stop = 1'b0;
    endtask

    // ==========================================================================
    // Queues and collisions of misses under traffic
    // ==========================================================================
    // Each queue is filled by holding what drains it, at the L2 model or at
    // the response ports, and its limit is read at the ports. Port 0 serves
    // banks 0 and 1 and port 1 banks 2 and 3, so the bench's cache model
    // knows the order of every set.

    localparam int SPARE_TAGS    = 48;
    localparam int MISS_OVERHEAD = 29;
    localparam int HIT_LIMIT     = 12;

    int spare_tag [SET_COUNT];

    function int port_of(int bank);
      return (bank < 2) ? 0 : 1;
    endfunction

    // A tile of the set that misses and whose L2 line is read and not uniform
    function int miss_tile(int bank, int set);
      int    index;
      int    tile;
      line_t now;
      index = bank * SETS + set;
      for (int k = 0; k < SPARE_TAGS; k++) begin
        tile              = tile_at(bank, set, 48 + spare_tag[index]);
        spare_tag[index] = (spare_tag[index] + 1) % SPARE_TAGS;
        now               = surface_read(tile);
        if (!cache_resident(tile) && !table_is_uniform(tile) && !line_uniform(now)) begin
          return tile;
        end
      end
      fail($sformatf("no tile of bank %0d set %0d is free to miss", bank, set));
      return tile;
    endfunction

    function bit waiting_on(int port, int tile);
      foreach (expect_queue[port][k]) begin
        if (expect_queue[port][k].block.tile == tile) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Dirty lines that are not uniform in every way of the sets
    task dirty_sets(int bank, int first, int last);
      for (int set = first; set <= last; set++) begin
        for (int w = 0; w < WAYS; w++) begin
          send(port_of(bank), dirty_block(miss_tile(bank, set)), 1'b0, 1'b1);
        end
      end
      drain();
    endtask

    // A lone miss with an invalid victim returns within the round trip
    task lone_miss(int bank, int latency);
      int port;
      port = port_of(bank);
      drain();
      send(port, clean_block(miss_tile(bank, 30)));
      drain();
      note($sformatf("lone miss in bank %0d: %0d cycles at L2 latency %0d", bank,
                     response_latency[port], latency));
      if (response_latency[port] > latency + MISS_OVERHEAD) begin
        fail($sformatf("a lone miss in bank %0d took %0d cycles, more than %0d", bank,
                       response_latency[port], latency + MISS_OVERHEAD));
      end
    endtask

    // One lone miss in each bank at a fixed L2 latency. The banks differ only
    // in the link registers of specification section 6.3: bank 0 has a second
    // fill slice and a second table request slice, and bank 3 neither a fill
    // slice nor a table request slice. Bank 0 therefore answers two cycles
    // after banks 1 and 2, and bank 3 two cycles before them.
    localparam int LONE_LATENCY = 40;

    task lone_miss_banks();
      longint took [4];
      l2_full_rate(LONE_LATENCY, LONE_LATENCY);
      for (int bank = 0; bank < 4; bank++) begin
        lone_miss(bank, LONE_LATENCY);
        took[bank] = response_latency[port_of(bank)];
      end
      if (took[2] != took[1] || took[0] != took[1] + 2 || took[3] != took[1] - 2) begin
        fail($sformatf("lone misses of banks 0 to 3 took %0d, %0d, %0d and %0d cycles", took[0],
                       took[1], took[2], took[3]));
      end
    endtask

    // Eight misses outstanding in one bank, then in every bank, which fills
    // the AXI read queue; with invalid victims nothing is evicted
    task miss_queue_phase();
      flush();
      lone_miss_banks();
      l2_full_rate(200, 200);
      l2_peaks_restart();
      predict_begin();
      for (int k = 0; k < 12; k++) begin
        send(0, clean_block(miss_tile(1, k)));
      end
      predict_end("twelve misses in bank 1");
      if (l2_bank_reads_peak[1] != BANK_MISSES_MAX) begin
        fail($sformatf("bank 1 had %0d fills open at most, expected %0d", l2_bank_reads_peak[1],
                       BANK_MISSES_MAX));
      end
      l2_peaks_restart();
      predict_begin();
      for (int k = 0; k < 9; k++) begin
        for (int bank = 0; bank < 4; bank++) begin
          send(port_of(bank), clean_block(miss_tile(bank, 12 + k)));
        end
      end
      predict_end("nine misses in every bank");
      if (l2_reads_peak != AXI_READS_MAX) begin
        fail($sformatf("%0d reads open at most with every bank full of misses, expected %0d",
                       l2_reads_peak, AXI_READS_MAX));
      end
      lone_miss(2, 200);
      l2_normal();
      lone_miss(1, l2_read_latency_max);
    endtask

    // Blocks on one tile fill bank 0's input queue behind their fill, while
    // port 1 goes on in banks 2 and 3; the tile is read once
    task bank_queue_phase();
      int     tile;
      int     hot [2];
      longint base [2];
      l2_normal();
      hot[0] = tile_at(2, 31, 2);
      hot[1] = tile_at(3, 31, 2);
      send(1, stream_block(hot[0]));
      send(1, stream_block(hot[1]));
      drain();
      tile = miss_tile(0, 20);
      l2_full_rate(400, 400);
      base = '{accepted[0], accepted[1]};
      for (int i = 0; i < BANK_QUEUE + SKID_DEPTH + 14; i++) begin
        send(0, random_block(tile));
      end
      for (int i = 0; i < 200; i++) begin
        send(1, stream_block(hot[i % 2]));
      end
      clk_wait(300);
      if (accepted[0] - base[0] != BANK_QUEUE + SKID_DEPTH) begin
        fail($sformatf("port 0 took %0d blocks for bank 0 while their fill was open, expected %0d",
                       accepted[0] - base[0], BANK_QUEUE + SKID_DEPTH));
      end
      if (accepted[1] - base[1] != 200) begin
        fail($sformatf("port 1 took %0d of 200 blocks while bank 0's queue was full",
                       accepted[1] - base[1]));
      end
      drain();
      if (reads_of(line_of(tile)) != 1) begin
        fail($sformatf("tile %0d was read %0d times for blocks that waited on one fill", tile,
                       reads_of(line_of(tile))));
      end
      l2_normal();
      send(0, random_block(tile));
      drain();
      if (response_latency[0] > HIT_LIMIT) begin
        fail($sformatf("a hit on an idle bank 0 took %0d cycles after its queue was full",
                       response_latency[0]));
      end
    endtask

    // With W held, misses on dirty victims stop once both eviction buffers
    // are full. The three W entries take the first eviction's beats and one
    // beat of the second, and the two slices of banks 0 to 2 one more
    // eviction each, so bank 3 sends three line evictions and the others
    // five.
    task eviction_buffer_phase(int bank);
      int port;
      int expected;
      int aw_before;
      int ar_before;
      port     = port_of(bank);
      expected = (bank < 3) ? 5 : 3;
      l2_normal();
      predict_begin();
      dirty_sets(bank, 22, 29);
      l2_w_ready_pct = 0;
      aw_before      = l2_aw_count;
      ar_before      = l2_reads;
      for (int set = 22; set < 30; set++) begin
        send(port, clean_block(miss_tile(bank, set)), 1'b0, 1'b1);
      end
      clk_wait(400);
      if (l2_aw_count - aw_before != expected || l2_reads - ar_before != expected) begin
        fail($sformatf("bank %0d sent %0d writes and %0d reads with W held, expected %0d each", bank,
                       l2_aw_count - aw_before, l2_reads - ar_before, expected));
      end
      l2_w_ready_pct = 100;
      predict_end($sformatf("eviction buffers of bank %0d", bank));
    endtask

    // V2: uniform victims free their eviction buffer after the compare, so
    // misses on them go on while W is held
    task uniform_eviction_phase(int bank);
      int     port;
      int     tile;
      longint start;
      port = port_of(bank);
      l2_normal();
      predict_begin();
      for (int set = 16; set < 20; set++) begin
        for (int w = 0; w < WAYS; w++) begin
          tile = miss_tile(bank, set);
          for (int quad = 0; quad < 4; quad++) begin
            send(port, make_block(tile, quad, 16'hFFFF, FUNC_ALWAYS, OP_REPLACE, OP_REPLACE,
                                  OP_REPLACE, 8'(16 * set + w), 8'hFF), 1'b0, 1'b1);
          end
        end
      end
      drain();
      l2_w_ready_pct = 0;
      predicted_uniform = 0;
      for (int round = 0; round < 2; round++) begin
        for (int set = 16; set < 20; set++) begin
          send(port, clean_block(miss_tile(bank, set)), 1'b0, 1'b1);
        end
      end
      start = cycle;
      while (send_queue[port].size() > 0 || outstanding(port) > 0) begin
        @(posedge clk);
        if (cycle - start > 3000) begin
          fail($sformatf("V2: misses on uniform victims in bank %0d stopped while W was held", bank));
          break;
        end
      end
      if (predicted_uniform != 8) begin
        fail($sformatf("V2: %0d uniform victims in bank %0d, expected 8", predicted_uniform, bank));
      end
      l2_w_ready_pct = 100;
      predict_end($sformatf("uniform victims of bank %0d", bank));
    endtask

    // V1: a miss every two blocks gives one bank a line every two cycles
    // while its E stage writes, so that its two fill buffers run full and R
    // waits for a fill credit between reads
    task fill_credit_phase(int bank);
      int port;
      int hot;
      port = port_of(bank);
      l2_full_rate(40, 40);
      hot = miss_tile(bank, 31);
      send(port, stream_block(hot));
      drain();
      l2_peaks_restart();
      predict_begin();
      for (int k = 0; k < 12; k++) begin
        send(port, dirty_block(miss_tile(bank, 4 + k)), 1'b0, 1'b1);
        send(port, stream_block(hot));
      end
      predict_end($sformatf("fills back to back in bank %0d", bank));
      note($sformatf("fills of bank %0d: %0d open at most, R waited %0d cycles between reads", bank,
                     l2_bank_reads_peak[bank], l2_rready_gaps));
      if (l2_bank_reads_peak[bank] < 4) begin
        fail($sformatf("V1: bank %0d had %0d fills open at most, too few to run its credits out",
                       bank, l2_bank_reads_peak[bank]));
      end
      if (l2_rready_gaps == 0) begin
        fail($sformatf("V1: R never waited for a fill credit of bank %0d", bank));
      end
      l2_normal();
    endtask

    // V5: with B held the AXI write queue fills, the table unit stops taking
    // line evictions, and the banks' miss queues back up behind them
    task write_queue_phase();
      l2_normal();
      predict_begin();
      for (int bank = 0; bank < 4; bank++) begin
        dirty_sets(bank, 8, 17);
      end
      l2_b_ready_pct = 0;
      l2_peaks_restart();
      for (int set = 8; set < 18; set++) begin
        for (int bank = 0; bank < 4; bank++) begin
          send(port_of(bank), clean_block(miss_tile(bank, set)), 1'b0, 1'b1);
        end
      end
      clk_wait(600);
      if (l2_writes_peak != AXI_WRITES_MAX) begin
        fail($sformatf("%0d writes open at most with B held, expected %0d", l2_writes_peak,
                       AXI_WRITES_MAX));
      end
      if (outstanding(0) + outstanding(1) == 0) begin
        fail("V5: every block returned while the AXI write queue was full");
      end
      l2_b_ready_pct = 100;
      predict_end("write queue with B held");
    endtask

    // V4: with AR held every bank queues its eight misses at the AXI unit
    task read_queue_phase();
      flush();
      l2_full_rate(100, 100);
      l2_ar_ready_pct = 0;
      l2_peaks_restart();
      predict_begin();
      for (int k = 0; k < 10; k++) begin
        for (int bank = 0; bank < 4; bank++) begin
          send(port_of(bank), clean_block(miss_tile(bank, 20 + k)), 1'b0, 1'b1);
        end
      end
      clk_wait(400);
      if (l2_reads != l2_reads_before) begin
        fail("reads issued while axi_arready was low");
      end
      l2_ar_ready_pct = 100;
      predict_end("read queue with AR held");
      if (l2_reads_peak != AXI_READS_MAX) begin
        fail($sformatf("%0d reads open at most after AR was released, expected %0d", l2_reads_peak,
                       AXI_READS_MAX));
      end
      l2_normal();
    endtask

    // Seven misses in one set: four fill its ways, and each later one waits in
    // B until the oldest way is free again
    task set_full_phase(int bank, int set);
      int port;
      port = port_of(bank);
      l2_full_rate(150, 150);
      l2_peaks_restart();
      predict_begin();
      for (int k = 0; k < 7; k++) begin
        send(port, dirty_block(miss_tile(bank, set)));
      end
      predict_end($sformatf("every way of bank %0d set %0d in use", bank, set));
      if (l2_set_reads_peak != WAYS) begin
        fail($sformatf("%0d fills open at most in one set, expected %0d", l2_set_reads_peak, WAYS));
      end
      if (victims_waited != 3) begin
        fail($sformatf("set full: %0d misses found every way in use, expected 3", victims_waited));
      end
      l2_normal();
    endtask

    // A way whose only user is a looked-up block waiting in the FIFO. The
    // miss A in another set holds P, the hit X on the pointer's way of the
    // set waits behind it, and the miss Y in that set must take the next
    // way. Each round puts three blocks into the bank's FIFO, so X takes
    // every entry in 32 rounds, and a lone miss after every 32 rounds moves
    // the pointer by one, so X takes every way at every entry in 128 rounds.
    // The ways are followed here in pointer order from the four misses that
    // fill the set, because the cache model cannot tell that X still waits.
    localparam int WAITING_ROUNDS = 128;

    function int waiting_fresh(int bank, int set, int resident [WAYS]);
      int tile;
      bit found;
      do begin
        tile  = miss_tile(bank, set);
        found = 1'b0;
        foreach (resident[w]) begin
          found = found || resident[w] == tile;
        end
      end while (found);
      return tile;
    endfunction

    task waiting_way_phase(int bank, int set, int other_set);
      int port;
      int ways [WAYS];
      int pointer;
      int blocker;
      int victim;
      port = port_of(bank);
      l2_normal();
      drain();
      if (!cache_known(tile_at(bank, set, 0))) begin
        fail($sformatf("bank %0d set %0d: contents unknown before the waiting-way rounds", bank, set));
        return;
      end

      // Fill the set from its pointer
      for (int w = 0; w < WAYS; w++) begin
        ways[w] = waiting_fresh(bank, set, ways);
        send(port, dirty_block(ways[w]));
        drain();
      end
      pointer = 0;

      for (int round = 0; round < WAITING_ROUNDS; round++) begin
        if (round > 0 && round % 32 == 0) begin
          ways[pointer] = waiting_fresh(bank, set, ways);
          send(port, dirty_block(ways[pointer]));
          pointer = (pointer + 1) % WAYS;
          drain();
        end

        // A, X and Y back to back
        blocker = miss_tile(bank, other_set);
        victim  = (pointer + 1) % WAYS;
        send(port, clean_block(blocker));
        send(port, dirty_block(ways[pointer]));
        ways[victim] = waiting_fresh(bank, set, ways);
        send(port, clean_block(ways[victim]));
        pointer = (victim + 1) % WAYS;
        drain();
      end
    endtask

    // Reorder buffer of port 0 full of misses while port 1 goes on
    task rob_miss_phase();
      longint base [2];
      longint start;
      drain();
      l2_full_rate(32, 32);
      rsp_ready_pct = '{0, 100};
      base          = '{accepted[0], accepted[1]};
      for (int i = 0; i < OUTSTANDING_MAX + 16; i++) begin
        send(0, clean_block(miss_tile(i % 2, 4 + (i / 2) % 24)));
      end
      for (int i = 0; i < 100; i++) begin
        send(1, clean_block(miss_tile(2 + i % 2, 4 + (i / 2) % 24)));
      end
      start = cycle;
      while (send_queue[1].size() > 0 || outstanding(1) > 0) begin
        @(posedge clk);
        if (cycle - start > 5000) begin
          fail("port 1 stopped while port 0's reorder buffer was full of misses");
          break;
        end
      end
      clk_wait(200);
      if (accepted[0] - base[0] != OUTSTANDING_MAX) begin
        fail($sformatf("port 0 took %0d missing blocks with its responses held, expected %0d",
                       accepted[0] - base[0], OUTSTANDING_MAX));
      end
      rsp_ready_pct = '{100, 100};
      drain();
      l2_normal();
    endtask

    // A miss on a tile whose eviction is outstanding: with W held its beats
    // are still in the bank, behind two evictions that fill the W entries;
    // with B held they have left and the write waits for its response. The
    // read of the tile waits for that response either way.
    task race_phase(int bank, int set, bit hold_b);
      int t [6];
      int u [6];
      int port;
      port = port_of(bank);
      l2_normal();
      predict_begin();
      for (int k = 0; k < 6; k++) begin
        t[k] = miss_tile(bank, set);
        u[k] = miss_tile(bank, set + 1);
      end
      send(port, dirty_block(t[0]), 1'b0, 1'b1);
      for (int k = 1; k < 4; k++) begin
        send(port, clean_block(t[k]), 1'b0, 1'b1);
      end
      for (int k = 0; k < 4 && !hold_b; k++) begin
        send(port, dirty_block(u[k]), 1'b0, 1'b1);
      end
      drain();
      if (hold_b) begin
        l2_b_ready_pct = 0;
      end else begin
        l2_w_ready_pct = 0;
        send(port, clean_block(u[4]));
        send(port, clean_block(u[5]));
      end
      send(port, clean_block(t[4]));
      send(port, dirty_block(t[0]));
      clk_wait(400);
      if (!waiting_on(port, t[0])) begin
        fail($sformatf("bank %0d: the miss on tile %0d returned while its eviction was held on %s",
                       bank, t[0], hold_b ? "B" : "W"));
      end
      l2_normal();
      predict_end($sformatf("miss on an evicted tile of bank %0d, %s held", bank, hold_b ? "B" : "W"));
    endtask

    // ==========================================================================
    // Cases of the Murphi models and of the second review
    // ==========================================================================

    // Four full-coverage blocks that leave every pixel of the tile at one value
    task uniform_write(int port, int tile, logic [7:0] value);
      for (int quad = 0; quad < 4; quad++) begin
        send(port, make_block(tile, quad, 16'hFFFF, FUNC_ALWAYS, OP_REPLACE, OP_REPLACE, OP_REPLACE,
                              value, 8'hFF), 1'b0, 1'b1);
      end
    endtask

    // Four full-coverage blocks that test every pixel for one value and write nothing
    task value_read(int port, int tile, logic [7:0] value);
      for (int quad = 0; quad < 4; quad++) begin
        send(port, make_block(tile, quad, 16'hFFFF, FUNC_EQUAL, OP_KEEP, OP_KEEP, OP_KEEP, value,
                              8'h00), 1'b0, 1'b1);
      end
    endtask

    // Cycles from the first block on one tile to the first block on another
    function longint accept_distance(int first, int second);
      if (!tile_first_accept.exists(first) || !tile_first_accept.exists(second)) begin
        return -1;
      end
      return tile_first_accept[second] - tile_first_accept[first];
    endfunction

    // F2 and R8: tile X, dirty and uniform (F2) or not (R8), sits at the
    // pointer of its set. A miss on Y of the set evicts it, and blocks on X
    // follow in the next cycle or, with gap 1, one cycle later, so that the
    // lookup of X meets the eviction of X in the table unit and at the AXI
    // unit. The L2 answers reads one cycle after AR, and for R8 holds each
    // write response for 32 cycles after the last W beat.
    task refetch_phase(int bank, int set, bit uniform, int gap);
      int         port;
      int         x;
      int         y;
      int         other;
      int         reads_x;
      int         writes_x;
      longint     distance;
      line_t      now;
      logic [7:0] value;
      string      what;
      port  = port_of(bank);
      other = tile_at(bank ^ 1, set, 1);
      what  = $sformatf("%s bank %0d set %0d gap %0d", uniform ? "F2" : "R8", bank, set, gap);
      l2_normal();
      predict_begin();

      // X at the pointer, three clean lines behind it
      x = miss_tile(bank, set);
      send(port, clean_block(x), 1'b0, 1'b1);
      for (int k = 0; k < 3; k++) begin
        send(port, clean_block(miss_tile(bank, set)), 1'b0, 1'b1);
      end
      send(port, clean_block(other), 1'b0, 1'b1);
      drain();
      now   = surface_read(x);
      value = ~now[7:0];
      if (uniform) begin
        uniform_write(port, x, value);
      end else begin
        send(port, dirty_block(x));
        drain();
        now = surface_read(x);
        send(port, make_block(x, 0, 16'h0001, FUNC_ALWAYS, OP_KEEP, OP_KEEP, OP_REPLACE,
                              now[15:8] ^ 8'h55, 8'hFF));
      end
      drain();
      if (cache_way(x) != cache_pointer[set_of(x)] ||
          line_uniform(surface_read(x)) != uniform) begin
        fail($sformatf("%s: tile %0d is not at its set's pointer as arranged", what, x));
      end

      // Miss on Y, then X
      l2_full_rate(1, 1);
      if (!uniform) begin
        l2_write_latency_min = 32;
        l2_write_latency_max = 32;
      end
      reads_x  = reads_of(line_of(x));
      writes_x = writes_of(line_of(x));
      y        = miss_tile(bank, set);
      tile_first_accept.delete(x);
      tile_first_accept.delete(y);
      send(port, clean_block(y));
      for (int k = 0; k < gap; k++) begin
        send(port, clean_block(other));
      end
      now = surface_read(x);
      for (int quad = 0; quad < 4; quad++) begin
        send(port, make_block(x, quad, 16'hFFFF, FUNC_EQUAL, OP_KEEP, OP_KEEP, OP_INCR_WRAP,
                              now[8*pixel_index(quad, 0) +: 8], 8'hFF));
      end
      predict_end(what);
      distance = accept_distance(y, x);
      if (distance != gap + 1) begin
        fail($sformatf("%s: the block on X was accepted %0d cycles after the miss on Y", what,
                       distance));
      end
      reads_x  = reads_of(line_of(x)) - reads_x;
      writes_x = writes_of(line_of(x)) - writes_x;
      if (reads_x != !uniform || writes_x != !uniform) begin
        fail($sformatf("%s: tile %0d read %0d and written %0d times once evicted, expected %0d",
                       what, x, reads_x, writes_x, !uniform));
      end
      l2_normal();
    endtask

    // F2 over two banks: tiles X0 of bank 0 and X2 of bank 2 share a table
    // word, since they differ only in the bank bits. Both are dirty, uniform
    // and at their sets' pointers, and misses on Y0 and Y2 on the two ports,
    // offset by the given number of cycles, send their evictions to the table
    // unit together. Each eviction changes only its own field of the word, so
    // both flags must hold, and the blocks on X0 and X2 that follow are
    // filled from the table.
    task shared_word_phase(int set, int offset);
      int         x [2];
      int         y [2];
      int         other;
      int         tag;
      int         reads_x [2];
      line_t      now;
      logic [7:0] value [2];
      bit         found;
      string      what;
      what  = $sformatf("F2 on one table word, set %0d, offset %0d", set, offset);
      other = tile_at(3, set, 1);
      l2_normal();
      predict_begin();

      // A tag that neither bank holds, with lines that are not uniform
      found = 1'b0;
      for (tag = 48; tag < 96 && !found; tag++) begin
        found = 1'b1;
        for (int k = 0; k < 2; k++) begin
          x[k] = tile_at(2 * k, set, tag);
          now  = surface_read(x[k]);
          if (cache_resident(x[k]) || table_is_uniform(x[k]) || line_uniform(now)) begin
            found = 1'b0;
          end
        end
      end
      if (!found) begin
        fail($sformatf("%s: no free tag", what));
      end

      // X0 and X2 at their pointers, dirty and uniform
      for (int k = 0; k < 2; k++) begin
        send(k, clean_block(x[k]), 1'b0, 1'b1);
      end
      drain();
      for (int k = 0; k < 2; k++) begin
        for (int w = 1; w < WAYS; w++) begin
          send(k, clean_block(miss_tile(2 * k, set)), 1'b0, 1'b1);
        end
      end
      send(1, clean_block(other), 1'b0, 1'b1);
      drain();
      for (int k = 0; k < 2; k++) begin
        now      = surface_read(x[k]);
        value[k] = ~now[7:0];
        uniform_write(k, x[k], value[k]);
      end
      drain();
      for (int k = 0; k < 2; k++) begin
        if (cache_way(x[k]) != cache_pointer[set_of(x[k])]) begin
          fail($sformatf("%s: tile %0d is not at its set's pointer as arranged", what, x[k]));
        end
      end

      // Misses on Y0 and Y2, then the blocks on X0 and X2
      l2_full_rate(1, 1);
      for (int k = 0; k < 2; k++) begin
        y[k]       = miss_tile(2 * k, set);
        reads_x[k] = reads_of(line_of(x[k]));
        tile_first_accept.delete(y[k]);
      end
      for (int i = 0; i < offset; i++) begin
        send(1, clean_block(other));
      end
      for (int k = 0; k < 2; k++) begin
        send(k, clean_block(y[k]));
        for (int quad = 0; quad < 4; quad++) begin
          send(k, make_block(x[k], quad, 16'hFFFF, FUNC_EQUAL, OP_KEEP, OP_KEEP, OP_INCR_WRAP,
                             value[k], 8'hFF));
        end
      end
      predict_end(what);
      if (accept_distance(y[0], y[1]) != offset) begin
        fail($sformatf("%s: the misses were accepted %0d cycles apart", what,
                       accept_distance(y[0], y[1])));
      end
      for (int k = 0; k < 2; k++) begin
        if (reads_of(line_of(x[k])) != reads_x[k]) begin
          fail($sformatf("%s: uniform tile %0d read from the L2 after its eviction", what, x[k]));
        end
      end
      l2_normal();
    endtask

    // R1: a writing block on a tile that is not cached and a second block on
    // it in the next cycle. The second finds the allocation through the tag
    // word bypass, so the tile takes one way and one L2 read.
    task allocation_pair_phase(int bank, int set);
      int     port;
      int     x;
      int     reads_x;
      longint distance;
      port = port_of(bank);
      l2_normal();
      predict_begin();
      for (int k = 0; k < 2; k++) begin
        x       = miss_tile(bank, set);
        reads_x = reads_of(line_of(x));
        tile_first_accept.delete(x);
        send(port, dirty_block(x), 1'b0, 1'b1);
        send(port, dirty_block(x));
        send(port, random_block(x));
        drain();
        distance = last_port_accept_cycle[port] - tile_first_accept[x];
        if (distance != 2 || reads_of(line_of(x)) != reads_x + 1) begin
          fail($sformatf("R1: three blocks on missing tile %0d over %0d cycles, %0d L2 reads", x,
                         distance + 1, reads_of(line_of(x)) - reads_x));
        end
      end
      predict_end($sformatf("R1 bank %0d set %0d", bank, set));
    endtask

    // V10: a block that covers no pixel but has a write mask, directly behind a
    // writing block on the same tile. The writer's planes are written back
    // all the same; blocks that read the tile later, and the L2 image of the
    // flush that follows, show them. The tile is resident in the first round
    // and missing in the second, where both blocks wait for its fill.
    task empty_behind_write_phase(int bank, int set);
      int     port;
      int     x;
      block_t empty;
      port = port_of(bank);
      l2_normal();
      predict_begin();
      for (int round = 0; round < 2; round++) begin
        x = miss_tile(bank, set);
        if (round == 0) begin
          uniform_write(port, x, 8'h3C);
          drain();
        end
        for (int quad = 0; quad < 4; quad++) begin
          empty          = random_block(x);
          empty.coverage = 16'h0000;
          empty.wmask    = 8'hFF >> (2 * quad);
          send(port, make_block(x, quad, 16'hFFFF, FUNC_ALWAYS, OP_REPLACE, OP_REPLACE, OP_REPLACE,
                                8'hA0 + 8'(4 * round + quad), 8'hFF), 1'b0, 1'b1);
          send(port, empty);
        end
        drain();
        for (int quad = 0; quad < 4; quad++) begin
          send(port, make_block(x, quad, 16'hFFFF, FUNC_EQUAL, OP_KEEP, OP_KEEP, OP_KEEP,
                                8'hA0 + 8'(4 * round + quad), 8'h00));
        end
        drain();
      end
      predict_end($sformatf("V10 bank %0d set %0d", bank, set));
    endtask

    task test_miss();
      start_run();
      offer_pct     = '{100, 100};
      rsp_ready_pct = '{100, 100};
      case_phase();
      r1_phase(1, 5);
      r1_phase(3, 30);
      uniform_phase(2, 9);
      l2_aw_ready_pct = 40;
      r8_phase(3, 11, 1'b0);
      r8_phase(0, 12, 1'b1);
      uniform_phase(1, 13);
      race_phase(2, 14, 1'b0);
      race_phase(3, 16, 1'b1);
      refetch_phase(0, 6, 1'b1, 0);
      refetch_phase(2, 7, 1'b1, 1);
      refetch_phase(1, 8, 1'b0, 0);
      refetch_phase(3, 10, 1'b0, 1);
      shared_word_phase(11, 0);
      shared_word_phase(12, 1);
      allocation_pair_phase(1, 19);
      empty_behind_write_phase(0, 21);
      empty_behind_write_phase(2, 21);
      miss_queue_phase();
      bank_queue_phase();
      eviction_buffer_phase(3);
      eviction_buffer_phase(0);
      uniform_eviction_phase(0);
      uniform_eviction_phase(3);
      fill_credit_phase(1);
      fill_credit_phase(2);
      write_queue_phase();
      read_queue_phase();
      set_full_phase(3, 9);
      rob_miss_phase();
      waiting_way_phase(0, 28, 29);
      miss_random_phase(2000);
      flush();
    endtask

    // ==========================================================================
    // Run depth
    // ==========================================================================

    // Uniform lines on the groups that depth requests use, eight tags to a set
    // so that they are evicted to the table
    int churn_tiles [$];

    task uniform_churn(int groups, int rounds);
      int tile;
      for (int r = 0; r < rounds; r++) begin
        for (int g = 0; g < groups; g++) begin
          tile = 4 * (g + 32 * (r % 8)) + below(4);
          churn_tiles.push_back(tile);
          for (int quad = 0; quad < 4; quad++) begin
            send(r % 2, make_block(tile, quad, 16'hFFFF, FUNC_ALWAYS, OP_REPLACE, OP_REPLACE,
                                   OP_REPLACE, 8'(g + r), 8'hFF));
          end
        end
      end
    endtask

    task test_depth();
      logic [15:0] status;
      start_run();
      offer_pct       = '{100, 100};
      rsp_ready_pct   = '{90, 90};
      depth_offer_pct = 70;
      depth_ready_pct = 60;
      depth_random(1500, 32);
      depth_random(500, GROUPS);
      uniform_churn(32, 8);
      drain();

      // Responses held, then released
      depth_ready_pct = 0;
      depth_offer_pct = 100;
      depth_random(200, 64);
      clk_wait(1000);
      note($sformatf("depth: %0d requests taken with responses held", depth_accepted - depth_answered));
      depth_ready_pct = 100;
      drain();

      // Back to back, then requests offered while a clear runs
      depth_random(400, GROUPS);
      drain();
      config_write(4, 16'h0533);
      depth_offer_pct = 20;
      depth_random(300, GROUPS);
      wait_not_busy("clear");
      command_start(CLEAR);
      ring_write(0, 5, CLEAR);
      command_poll("clear", status);
      drain();
      depth_offer_pct = 100;
      depth_random(300, GROUPS);
      uniform_churn(16, 4);
      value_probe(0);
      drain();

      // Core reset with depth traffic, then every state reads 0
      depth_random(300, GROUPS);
      clk_wait(50);
      core_reset();
      wait_open("depth reset");
      depth_random(300, GROUPS);
      drain();
      config_write(4, CLEAR_SETTING);
      flush();
    endtask

    // ==========================================================================
    // Run ring
    // ==========================================================================

    task register_sweep();
      logic [15:0] data;
      for (int node = 0; node < 8; node++) begin
        for (int address = 0; address < 16; address++) begin
          if (node == 0 && address == 5) begin
            ring_read(node, address, data);
            if (data != 16'd0) begin
              fail($sformatf("COMMAND reads %04h while idle", data));
            end
            continue;
          end
          ring_read(node, address, data);
          if (node >= 1 && node <= 4 && address == 0 && data[1]) begin
            fail($sformatf("bank %0d BIST_STATUS %04h shows a fault", node - 1, data));
          end
        end
      end
    endtask

    // Node 0 takes the address of every header that passes it, whichever node
    // the packet names, and keeps the data of its own last write. BASE_MID is
    // therefore written before a write of other data to BASE_LO, and must
    // survive packets at address 1 to every other node and its own reads.
    localparam logic [15:0] BASE_MID_KEPT = 16'hC35A;
    localparam logic [15:0] BASE_LO_OTHER = 16'h3CA5;

    task base_mid_kept();
      logic [15:0] data;
      ring_write(0, 1, BASE_MID_KEPT);
      ring_write(0, 0, BASE_LO_OTHER);

      // Address 1 of the other nodes
      for (int node = 1; node < 8; node++) begin
        ring_read(node, 1, data);
      end
      ring_write(2, 1, 16'h0F0F);
      ring_write(6, 1, 16'hF0F0);

      // Reads of BASE_MID
      for (int k = 0; k < 3; k++) begin
        ring_read(0, 1, data);
        if (data != BASE_MID_KEPT) begin
          fail($sformatf("BASE_MID reads %04h after packets at address 1, written %04h", data,
                         BASE_MID_KEPT));
        end
      end
      ring_read(0, 0, data);
      if (data != BASE_LO_OTHER) begin
        fail($sformatf("BASE_LO reads %04h, written %04h", data, BASE_LO_OTHER));
      end
    endtask

    // BIST_STATUS of the given bank nodes read back to back while a BIST runs.
    // A bank's BIST ends 1,283 cycles after its start, which follows the
    // COMMAND write, so no read taken earlier may show done, whether from this
    // BIST or the one before. The window opens 300 ns after the write, because
    // with idle ports the command starts well within that time.
    localparam int  BIST_BANK_CYCLES = 1283;
    localparam real BIST_START_NS    = 300.0;
    localparam int  BIST_READS       = 40;

    task bist_watched(string what, int nodes [$], bit more_writes);
      logic [15:0] status;
      logic [15:0] data;
      int          write_id;
      int          id;
      int          ignored [$];
      int          reads [$];
      real         sent_ns;
      real         written_ns;
      real         after_ns;
      real         done_ns [int];
      int          node;
      int          in_window;
      wait_not_busy(what);
      command_start(BIST);
      ring_send(1'b1, 0, 5, BIST, write_id);
      if (more_writes) begin
        ring_send(1'b1, 0, 5, CLEAR, id);
        ignored.push_back(id);
        ring_send(1'b1, 0, 5, 16'h0003, id);
        ignored.push_back(id);
      end
      for (int k = 0; k < BIST_READS; k++) begin
        ring_send(1'b0, nodes[k % nodes.size()], 0, 16'h0000, id);
        reads.push_back(id);
      end

      // Node 0 takes a header half a cycle after it goes out and the write
      // with its last byte, and node N reads its register with the first data
      // byte, N + 1 cycles after node 0 took the header
      ring_wait_sent(write_id, data, sent_ns);
      written_ns = sent_ns + 5.0 * RING_HALF_NS;
      foreach (ignored[k]) begin
        ring_wait(ignored[k], data);
      end
      in_window = 0;
      foreach (reads[k]) begin
        node = nodes[k % nodes.size()];
        ring_wait_sent(reads[k], data, sent_ns);
        after_ns = sent_ns + (2.0 * node + 3.0) * RING_HALF_NS - written_ns;
        if (after_ns > BIST_START_NS && after_ns < BIST_BANK_CYCLES * period_ns) begin
          in_window++;
          if (data[0]) begin
            fail($sformatf("%s: bank %0d BIST_STATUS %04h %0.1f ns after the command write", what,
                           node - 1, data, after_ns));
          end
        end
        if (data[0] && !done_ns.exists(node)) begin
          done_ns[node] = after_ns;
        end
      end
      if (in_window < BIST_READS / 2) begin
        fail($sformatf("%s: %0d BIST_STATUS reads fell while the BIST ran", what, in_window));
      end
      foreach (done_ns[n]) begin
        note($sformatf("%s: bank %0d BIST_STATUS shows done %0.1f ns after the command write", what,
                       n - 1, done_ns[n]));
      end

      command_poll(what, status);
      if (!status[3] || status[4] || status[10:6] != 5'd0) begin
        fail($sformatf("STATUS %04h after %s, expected done and no fault", status, what));
      end
      for (int n = 1; n <= 4; n++) begin
        ring_read(n, 0, data);
        if (data[1:0] != 2'b01 || data[10:2] != 9'd0) begin
          fail($sformatf("bank %0d BIST_STATUS %04h after %s", n - 1, data, what));
        end
      end
    endtask

    // A command written while misses in two banks wait on slow L2 reads and
    // their dirty victims on slow write responses. The blocks are answered,
    // every fill is written and every write has its response before the
    // command ends.
    task command_in_flight(int kind, int bank);
      logic [15:0] status;
      string       what;
      line_t       now;
      int          tile;
      int          banks [2];
      longint      start;
      what  = (kind == FLUSH) ? "flush" : (kind == CLEAR) ? "clear" : "BIST";
      what  = {what, " with misses outstanding"};
      banks = '{bank, (bank + 1) % 4};
      drain();
      wait_not_busy(what);
      l2_normal();
      foreach (banks[b]) begin
        dirty_sets(banks[b], 8, 11);
      end
      l2_read_latency_min  = 301;
      l2_read_latency_max  = 301;
      l2_write_latency_min = 301;
      l2_write_latency_max = 301;
      for (int k = 0; k < 4; k++) begin
        foreach (banks[b]) begin
          tile = miss_tile(banks[b], 8 + k);
          now  = surface_read(tile);
          send(port_of(banks[b]), make_block(tile, k, 16'hFFFF, FUNC_EQUAL, OP_KEEP, OP_KEEP,
                                             OP_INCR_WRAP, now[8*pixel_index(k, 0) +: 8], 8'hFF));
        end
      end
      start = cycle;
      while (!(l2_reads_open > 0 && l2_writes_open > 0)) begin
        @(posedge clk);
        if (cycle - start > 2000) begin
          fail($sformatf("%s: no fills and evictions were outstanding together", what));
          break;
        end
      end
      command_start(kind);
      ring_write(0, 5, kind);
      if (outstanding(0) + outstanding(1) == 0) begin
        fail($sformatf("%s: the blocks returned before the command was written", what));
      end
      command_poll(what, status);
      if (l2_reads_open != 0 || l2_writes_open != 0) begin
        fail($sformatf("%s ended with %0d reads and %0d writes open at the L2", what, l2_reads_open,
                       l2_writes_open));
      end
      if (status[2] || (kind == BIST && (!status[3] || status[4]))) begin
        fail($sformatf("STATUS %04h after %s", status, what));
      end
      l2_normal();
    endtask

    // Flushes whose last request is an evict uniform (F1, F3). Tile 124 + b is
    // tag 0 of set 31 in bank b and takes way 3 behind three clean lines, so
    // it is the last line that the bank's flush walk visits, and the four
    // such tiles share the table word of group 31. With busy set, bank 3
    // holds line evictions in sets 29 and 30, the other banks in sets 28 to
    // 30, and B is held until the AXI write queue is full, so that bank 3's
    // evict uniform is still queued behind them when its walk ends. The flush
    // must leave the tiles' values in the L2 and no uniform flag, so each tile
    // is then read once from the L2, at the base given.
    localparam int FLUSH_HOLD = 1200;

    task flush_uniform_phase(int banks [$], bit busy, logic [33:0] next_base);
      int         tile [4];
      logic [7:0] value [4];
      line_t      now;
      string      what;
      what = $sformatf("flush with an evict uniform last in %0d banks", banks.size());
      if (busy) begin
        what = {what, " behind line evictions"};
      end
      l2_normal();
      if (busy) begin
        for (int bank = 0; bank < 3; bank++) begin
          dirty_sets(bank, 28, 30);
        end
        dirty_sets(3, 29, 30);
      end
      foreach (banks[k]) begin
        for (int w = 0; w < WAYS - 1; w++) begin
          send(port_of(banks[k]), clean_block(miss_tile(banks[k], 31)), 1'b0, 1'b1);
        end
      end
      drain();
      foreach (banks[k]) begin
        tile[k]  = tile_at(banks[k], 31, 0);
        now      = surface_read(tile[k]);
        value[k] = ~now[7:0];
        uniform_write(port_of(banks[k]), tile[k], value[k]);
      end
      drain();
      foreach (banks[k]) begin
        if (cache_way(tile[k]) != WAYS - 1) begin
          fail($sformatf("%s: tile %0d is not in the last way of its set as arranged", what,
                         tile[k]));
        end
      end

      // With B held the AXI write queue fills with line evictions, and the
      // table unit takes no more of them until B is free again
      if (busy) begin
        l2_peaks_restart();
        l2_b_ready_pct = 0;
        fork
          begin
            clk_wait(FLUSH_HOLD);
            l2_b_ready_pct = 100;
          end
        join_none
      end
      flush();
      if (busy && l2_writes_peak != AXI_WRITES_MAX) begin
        fail($sformatf("%s: %0d writes open at most while B was held, expected %0d", what,
                       l2_writes_peak, AXI_WRITES_MAX));
      end

      // No flag left
      if (next_base != core_line_base()) begin
        set_surface(next_base);
      end
      predict_begin();
      foreach (banks[k]) begin
        value_read(port_of(banks[k]), tile[k], value[k]);
      end
      predict_end($sformatf("%s, reads after the flush", what));
    endtask

    // The clear walk ends before the ports reopen, and no walk runs while
    // they are open, so the first miss after a clear, on a tile that is now
    // uniform, is answered within the lone-miss round trip without an L2 read
    task cleared_miss(int bank);
      int tile;
      int port;
      int reads_before;
      port         = port_of(bank);
      tile         = tile_at(bank, 30, 5);
      reads_before = l2_reads;
      send(port, random_block(tile));
      drain();
      note($sformatf("miss after a clear in bank %0d: %0d cycles", bank, response_latency[port]));
      if (response_latency[port] > MISS_OVERHEAD || l2_reads != reads_before) begin
        fail($sformatf("the first miss after a clear took %0d cycles and %0d L2 reads",
                       response_latency[port], l2_reads - reads_before));
      end
    endtask

    task test_ring();
      logic [15:0] status;
      logic [15:0] data;
      start_run();
      offer_pct     = '{100, 100};
      rsp_ready_pct = '{100, 100};
      build_pools(8);

      // Registers, masks and read-only addresses
      register_sweep();
      flush_uniform_phase('{0, 1, 2, 3}, 1'b0, SURFACE_BASE);
      for (int address = 0; address < 5; address++) begin
        ring_write(0, address, 16'hFFFF);
      end
      ring_write(0, 5, 16'hFFFF);
      ring_write(0, 6, 16'hFFFF);
      ring_write(0, 9, 16'hFFFF);
      ring_write(1, 1, 16'hFFFF);
      ring_write(3, 0, 16'hFFFF);
      ring_write(6, 2, 16'h1234);
      register_sweep();
      read_status(status);
      if (status[10:2] != 9'd0) begin
        fail($sformatf("STATUS %04h after a write to it", status));
      end
      base_mid_kept();
      for (int address = 0; address < 5; address++) begin
        ring_write(0, address, 16'h0000);
      end
      set_surface(SURFACE_BASE);
      config_write(3, 16'h0003);
      config_write(4, CLEAR_SETTING);

      // Dirty lines and uniform tiles, then a flush and a new surface (S1)
      churn_tiles.delete();
      mixed_phase(500, 40);
      uniform_churn(16, 8);
      drain();
      flush();
      set_surface(SURFACE_OTHER);
      foreach (churn_tiles[k]) begin
        send(k % 2, random_block(churn_tiles[k]));
      end
      mixed_phase(300, 40);
      uniform_churn(16, 6);
      value_probe(0);
      flush();
      flush_uniform_phase('{3}, 1'b1, SURFACE_BASE);
      command_in_flight(FLUSH, 0);
      command_in_flight(BIST, 1);
      command_in_flight(CLEAR, 2);

      // Clear with traffic offered throughout, then the cleared values
      mixed_phase(200, 50);
      drain();
      config_write(4, 16'h03C3);
      offer_pct = '{30, 30};
      mixed_phase(2500, 80);
      wait_not_busy("clear");
      command_start(CLEAR);
      ring_write(0, 5, CLEAR);
      command_poll("clear", status);
      drain();
      offer_pct = '{100, 100};
      mixed_phase(300, 50);
      drain();

      // BIST with a second command written while it runs, then traffic sees
      // invalid lines and non-uniform tiles (S2). Bank 0 alone is read, so
      // that its BIST_STATUS is taken once every packet, about every 40 ns.
      bist_watched("BIST", '{1}, 1'b1);
      value_probe(1);
      mixed_phase(300, 50);
      depth_random(64, GROUPS);
      drain();

      // A second BIST, during which the first one's result must not show
      bist_watched("second BIST", '{1, 2, 3, 4}, 1'b0);
      mixed_phase(100, 50);
      drain();

      // A write with a bad response sets STATUS.axi_error; the next command clears it
      l2_bad_bresp = 1;
      l2_bad_rresp = 1;
      mixed_phase(400, 10);
      drain();
      clk_wait(100);
      read_status(status);
      if (!status[5]) begin
        fail($sformatf("STATUS %04h after a bad AXI response", status));
      end
      flush();
      read_status(status);
      if (status[5]) begin
        fail($sformatf("STATUS %04h, axi_error still set after the next command", status));
      end

      // Ring reset while a flush runs
      mixed_phase(400, 20);
      drain();
      wait_not_busy("flush");
      command_start(FLUSH);
      ring_write(0, 5, FLUSH);
      ring_reset();
      clk_wait(100);
      command_poll("flush under ring reset", status);
      set_surface(SURFACE_BASE);
      config_write(4, CLEAR_SETTING);

      // Clear, a lone miss, traffic, then the full flush of every uniform tile
      clear(CLEAR_SETTING);
      cleared_miss(0);
      mixed_phase(200, 50);
      flush();
      expect_open("ring");
    endtask

    // ==========================================================================
    // Run reset
    // ==========================================================================

    task traffic(int per_port, int hot_pct);
      mixed_phase(per_port, hot_pct);
      depth_random(per_port / 4, GROUPS);
    endtask

    task restore_config();
      core_reset_assert();
      for (int address = 0; address < 5; address++) begin
        ring_write(0, address, address == 0 ? SURFACE_BASE[15:0] : address == 1 ? SURFACE_BASE[31:16] :
                   address == 2 ? {14'd0, SURFACE_BASE[33:32]} : address == 3 ? 16'h0003 : CLEAR_SETTING);
      end
      core_reset_release();
      wait_open("restore");
      drain();
    endtask

    task parity_writes(bit odd, logic [1:0] setting);
      if ((config_writes % 2 == 1) == odd) begin
        config_write(3, {14'd0, ~setting});
      end
      config_write(3, {14'd0, setting});
    endtask

    task test_reset();
      logic [15:0] status;
      int          id;
      int          offsets [$];
      int          aborted;
      longint      start;
      start_run();
      build_pools(12);
      l2_aw_ready_pct = 60;
      l2_w_ready_pct  = 70;
      offer_pct       = '{90, 90};
      rsp_ready_pct   = '{85, 85};
      depth_offer_pct = 40;

      // Core reset alone in mid-traffic
      for (int k = 0; k < 3; k++) begin
        traffic(600, 40);
        clk_wait(200 + below(1500));
        core_reset();
        wait_open("core reset");
        drain();
        face_probe(hot_tiles[k]);
        base_probe();
      end

      // Ring reset alone in mid-traffic, with packets in flight
      note("Ring reset alone in mid-traffic, with packets in flight");
      for (int k = 0; k < 2; k++) begin
        traffic(600, 40);
        clk_wait(100 + below(500));
        for (int i = 0; i < 3; i++) begin
          ring_send(1'b0, 1 + i, 1, 16'h0000, id);
        end
        clk_wait(below(40));
        ring_reset(RING_RESET_MIN, 1'b1);
        ring_results.delete();
        ring_result_ns.delete();
        register_sweep();
        drain();
        face_probe(hot_tiles[k]);
        base_probe();
      end
      restore_config();

      // Both resets together, then overlapping
      note("Both resets together, then overlapping");
      traffic(400, 40);
      clk_wait(300);
      fork
        core_reset();
        ring_reset();
      join
      wait_open("both resets");
      drain();
      base_probe();
      traffic(400, 40);
      clk_wait(300);
      fork
        core_reset();
        begin
          clk_wait(3);
          ring_reset();
        end
      join
      wait_open("overlapping resets");
      drain();
      restore_config();

      // R11: core reset in an open write burst with fills outstanding
      note("R11: core reset in an open write burst with fills outstanding");
      l2_w_ready_pct      = 35;
      l2_read_latency_min = 41;
      l2_read_latency_max = 81;
      for (int k = 0; k < 2; k++) begin
        for (int i = 0; i < 250; i++) begin
          send(0, dirty_block(private_tiles[0][below(private_tiles[0].size())]));
          send(1, dirty_block(private_tiles[1][below(private_tiles[1].size())]));
        end
        start = cycle;
        while (!(l2_w_beats_open == 1 && l2_reads_open > 0)) begin
          @(posedge clk);
          if (cycle - start > 30000) begin
            fail("R11: no open write burst with reads outstanding was seen");
            break;
          end
        end
        core_reset();
        wait_open("reset in a write burst");
        traffic(200, 20);
        drain();
      end
      l2_w_ready_pct      = 70;
      l2_read_latency_min = 7;
      l2_read_latency_max = 13;
      base_probe();

      // Each reset with fills and evictions outstanding in every bank
      note("Each reset with fills and evictions outstanding");
      l2_read_latency_min  = 20;
      l2_read_latency_max  = 60;
      l2_write_latency_min = 20;
      l2_write_latency_max = 60;
      for (int kind = 0; kind < 3; kind++) begin
        for (int i = 0; i < 300; i++) begin
          send(0, dirty_block(private_tiles[0][below(private_tiles[0].size())]));
          send(1, dirty_block(private_tiles[1][below(private_tiles[1].size())]));
        end
        start = cycle;
        while (!(l2_reads_open >= 4 && l2_writes_open >= 2)) begin
          @(posedge clk);
          if (cycle - start > 30000) begin
            fail("no fills and evictions were outstanding together");
            break;
          end
        end
        note($sformatf("reset %0d with %0d reads and %0d writes open at the L2", kind, l2_reads_open,
                       l2_writes_open));
        case (kind)
          0: core_reset();
          1: ring_reset();
          default: begin
            fork
              core_reset();
              ring_reset();
            join
          end
        endcase
        if (kind != 1) begin
          wait_open("reset with misses outstanding");
        end
        drain();
        traffic(100, 20);
        drain();
        base_probe();
      end
      l2_read_latency_min  = 7;
      l2_read_latency_max  = 13;
      l2_write_latency_min = 4;
      l2_write_latency_max = 10;
      restore_config();

      // R10: each reset after an odd and an even number of configuration writes
      note("R10: each reset after an odd and an even number of configuration writes");
      parity_writes(1'b1, 2'b01);
      core_reset();
      wait_open("core reset after odd writes");
      face_probe(hot_tiles[2]);
      parity_writes(1'b0, 2'b10);
      core_reset();
      wait_open("core reset after even writes");
      face_probe(hot_tiles[3]);
      for (int odd = 1; odd >= 0; odd--) begin
        parity_writes(odd[0], odd ? 2'b01 : 2'b10);
        traffic(300, 40);
        clk_wait(100);
        ring_reset();
        drain();
        face_probe(hot_tiles[4]);
        base_probe();
        if (odd == 1) begin
          // The next write copies all five registers, reset values included
          flush();
          config_write(3, 16'h0002);
          face_probe(hot_tiles[5]);
          base_probe();
          flush();
          set_surface(SURFACE_BASE);
          config_write(3, 16'h0003);
          config_write(4, CLEAR_SETTING);
        end
      end
      restore_config();

      // R10: each reset after a clear; the clear must not run again
      note("R10: each reset after a clear; the clear must not run again");
      clear(CLEAR_SETTING);
      traffic(200, 50);
      drain();
      core_reset();
      wait_open("core reset after clear");
      value_probe(0);
      read_status(status);
      if (status[2]) begin
        fail($sformatf("STATUS %04h: aborted after a clear that had ended", status));
      end
      clear(CLEAR_SETTING);
      traffic(200, 50);
      drain();
      ring_reset();
      clk_wait(3000);
      traffic(200, 50);
      drain();
      restore_config();

      // S3: core reset at each offset around a command write
      note("S3: core reset at each offset around a command write");
      aborted = 0;
      offsets = '{-60, -30, -12, -4, 0, 6, 15, 30, 50, 90, 160};
      foreach (offsets[k]) begin
        note($sformatf("handshake sweep: core reset %0d cycles from the command write", offsets[k]));
        traffic(50, 50);
        drain();
        wait_not_busy("handshake sweep");
        // A write stored while rst_n is low never runs, so the reset is held
        // until node 0 has stored it
        if (offsets[k] < 0) begin
          core_reset_assert();
          clk_wait(-offsets[k]);
          ring_send(1'b1, 0, 5, CLEAR, id);
          ring_wait(id, status);
          core_reset_release();
          ring_read(0, 5, status);
          if (status != 16'd0) begin
            fail($sformatf("COMMAND reads %04h after a write during a core reset", status));
          end
        end else begin
          ring_send(1'b1, 0, 5, CLEAR, id);
          while (ring_expect_queue.size() == 0) begin
            @(posedge clk);
          end
          clk_wait(offsets[k]);
          core_reset();
          ring_wait(id, status);
          // A write stored close after the reset may still be pending, and then runs
          clk_wait(40);
          ring_read(0, 5, status);
          if (status == CLEAR) begin
            command_start(CLEAR);
          end else if (status != 16'd0) begin
            fail($sformatf("COMMAND reads %04h after a core reset", status));
          end
        end
        wait_open("handshake sweep");
        command_poll("handshake sweep", status);
        aborted += status[2];
        note($sformatf("handshake sweep: STATUS %04h, %0d commands run", status, command_runs));
        value_probe(k % 2);
      end

      // A write stored well after the reset ends is a new command and runs
      core_reset();
      clk_wait(40);
      wait_not_busy("write after a core reset");
      command_start(CLEAR);
      ring_write(0, 5, CLEAR);
      wait_open("write after a core reset");
      command_poll("write after a core reset", status);
      if (status[2]) begin
        fail($sformatf("STATUS %04h: a command written after a core reset was aborted", status));
      end
      value_probe(0);
      note($sformatf("command handshake sweep: %0d of %0d commands recorded as aborted", aborted,
                     offsets.size()));
      if (aborted == 0) begin
        fail("no command was recorded as aborted by a core reset");
      end

      // Core reset at each offset after a configuration write
      note("Core reset at each offset after a configuration write");
      for (int k = 0; k < 12; k++) begin
        ring_send(1'b1, 0, 3, 16'(1 + k % 2), id);
        config_writes++;
        while (ring_expect_queue.size() == 0) begin
          @(posedge clk);
        end
        clk_wait(7 * k);
        core_reset();
        ring_wait(id, status);
        wait_open("configuration crossing");
        face_probe(hot_tiles[k % 8]);
      end
      config_write(3, 16'h0003);

      // Ring reset while a clear and while a BIST runs; both still complete
      note("Ring reset while a clear and while a BIST runs; both still complete");
      config_write(4, 16'h04C3);
      wait_not_busy("clear");
      command_start(CLEAR);
      ring_write(0, 5, CLEAR);
      clk_wait(300);
      ring_reset();
      command_poll("clear under ring reset", status);
      value_probe(0);
      depth_random(32, GROUPS);
      drain();
      restore_config();
      traffic(200, 50);
      drain();
      bist_ring_reset("BIST under ring reset", 2900, 9'h002);
      value_probe(1);
      depth_random(32, GROUPS);
      drain();
      restore_config();
      traffic(200, 40);
      flush();
    endtask

    // ==========================================================================
    // Run handshake
    // ==========================================================================

    // Ring reset held from well inside a command and released a given time
    // from the ports' reopening, so that node 0 sees the command running
    // early, late or not at all. The command must end once, busy must fall
    // and COMMAND read 0. With check_core set, a core reset follows, which
    // finds no request and must leave STATUS alone.
    localparam real RING_HOLD_NS         = 600.0;
    localparam real RELEASE_STEP_NS      = 7.5;
    localparam real RELEASE_EARLY_NS [3] = '{-60.0, -80.0, -100.0};

    task ring_release_at_end(int kind, string what, int cycles, real offset_ns, bit check_core);
      logic [15:0] status;
      logic [15:0] data;
      real         stored_ns;
      real         ready_ns;
      real         release_ns;
      longint      opened;
      wait_not_busy(what);
      opened = reopen_count;
      command_write(kind, stored_ns);
      ready_ns = clk_edge_after(stored_ns) + cycles * period_ns;
      #(ready_ns - RING_HOLD_NS - $realtime);
      ring_reset_assert();
      #(ready_ns + offset_ns - $realtime);
      ring_release_now(1'b0, 1'b0);
      release_ns = $realtime;
      wait_not_busy(what);

      // A request with code 0 taken as a command would close the ports again
      clk_wait(300);
      command_effect();
      if (reopen_count != opened + 1) begin
        fail($sformatf("%s, ring reset released %0.1f ns from the end: ports reopened %0d times",
                       what, offset_ns, reopen_count - opened));
      end
      ring_read(0, 5, data);
      if (data != 16'd0) begin
        fail($sformatf("%s, ring reset released %0.1f ns from the end: COMMAND reads %04h", what,
                       offset_ns, data));
      end
      read_status(status);
      if (status != 16'h0001) begin
        fail($sformatf("%s, ring reset released %0.1f ns from the end: STATUS %04h, expected 0001",
                       what, offset_ns, status));
      end
      note($sformatf("%s: ring reset released %0.1f ns from the reopening, STATUS %04h", what,
                     release_ns - reopen_ns, status));

      if (check_core) begin
        core_reset();
        wait_open(what);
        read_status(status);
        if (status[10:2] != 9'd0) begin
          fail($sformatf("%s: STATUS %04h after a core reset with no command pending", what,
                         status));
        end
      end
    endtask

    task test_handshake();
      int cycles;
      start_run();

      // Core reset at each cycle around a clear's acknowledge
      ack_sweep(CLEAR, "clear", -3, 40, 9'd0, cycles);

      // Ring reset released around a clear's end. The step of 7.5 ns meets
      // ring_clk at four phases, because the end keeps its phase to the
      // write. The earliest releases come last, each followed by a core
      // reset. The last one leaves no valid line and no uniform tile, so the
      // run ends without a flush.
      for (int k = 0; k < 11; k++) begin
        ring_release_at_end(CLEAR, "clear", cycles, 20.0 - RELEASE_STEP_NS * k, 1'b0);
      end
      foreach (RELEASE_EARLY_NS[k]) begin
        ring_release_at_end(CLEAR, "clear", cycles, RELEASE_EARLY_NS[k], 1'b1);
      end
      expect_open("handshake");
    endtask

    // ==========================================================================
    // Run fault
    // ==========================================================================

    // The RTL's chains are empty and are stitched after synthesis. On a netlist
    // a chain of L flops gives back each bit L - 1 samples after it went in,
    // inverted when L is odd, because every scan flop drives QN. Each chain is
    // therefore matched at every offset up to its 1,200 flops.
    localparam int SCAN_CHAINS    = 48;
    localparam int SCAN_FLOPS_MAX = 1200;
    localparam int SCAN_WINDOW    = 64;
    localparam int SCAN_CYCLES    = SCAN_FLOPS_MAX + SCAN_WINDOW;

    logic scan_sent [SCAN_CHAINS][SCAN_CYCLES];
    logic scan_seen [SCAN_CHAINS][SCAN_CYCLES];

    // Chain 11 and the last chain of each bank run on ring_clk
    function bit ring_chain(int chain);
      return chain == 11 || (chain > 11 && (chain - 12) % 9 == 8);
    endfunction

    // Each sample is taken on the falling edge, before the next bit goes in
    task scan_shift_chains(bit ring);
      logic [63:0] bits;
      for (int k = 0; k < SCAN_CYCLES; k++) begin
        if (ring) begin
          @(negedge ring_clk);
        end else begin
          @(negedge clk);
        end
        bits = {rand32(), rand32()};
        for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
          if (ring_chain(chain) == ring) begin
            scan_seen[chain][k] = scan_out[chain];
            scan_sent[chain][k] = scan_in[chain];
            scan_in[chain]      = bits[chain];
          end
        end
      end
    endtask

    function bit scan_match(int chain, int offset);
      bit invert;
      invert = (offset > 0) && !offset[0];
      for (int k = SCAN_CYCLES - SCAN_WINDOW; k < SCAN_CYCLES; k++) begin
        if (scan_seen[chain][k] !== (scan_sent[chain][k - offset] ^ invert)) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // Shift with both resets held, then both resets again, since the shift
    // leaves every flop as shifted. The port checks wait meanwhile.
    task scan_phase();
      int offset;
      int longest;
      int found;
      drain();
      core_reset_assert();
      ring_reset_assert();
      scan_shift = 1'b1;
      test_mode  = 1'b1;
      scan_en    = 1'b1;
      fork
        scan_shift_chains(1'b0);
        scan_shift_chains(1'b1);
      join
      scan_en   = 1'b0;
      test_mode = 1'b0;

      // Chain check
      longest = 0;
      found   = 0;
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        offset = 0;
        while (offset < SCAN_FLOPS_MAX && !scan_match(chain, offset)) begin
          offset++;
        end
        if (offset == SCAN_FLOPS_MAX) begin
          fail($sformatf("scan chain %0d does not return its input", chain));
        end else begin
          found++;
          longest = (offset > longest) ? offset : longest;
        end
      end
      note($sformatf("scan: %0d of %0d chains return their input, longest offset %0d", found,
                     SCAN_CHAINS, longest));

      // Both resets again
      core_reset_assert();
      ring_reset_assert();
      scan_shift = 1'b0;
      repeat (RING_RESET_MIN) begin
        @(posedge ring_clk);
      end
      ring_reset_release();
      set_surface(SURFACE_BASE);
      config_write(4, CLEAR_SETTING);
      core_reset_release();
      wait_open("after the scan shift");
      drain();
    endtask

    // The stuck cells that the macro models plant by plusarg, located by
    // their instance names: bank, plane SRAM or table SRAM number
    function int number_after(string text, string marker);
      int value;
      int digits;
      for (int i = 0; i + marker.len() <= text.len(); i++) begin
        if (text.substr(i, i + marker.len() - 1) == marker) begin
          value  = 0;
          digits = 0;
          for (int j = i + marker.len(); j < text.len() && text[j] >= "0" && text[j] <= "9"; j++) begin
            value = value * 10 + (text[j] - "0");
            digits++;
          end
          return (digits > 0) ? value : -1;
        end
      end
      return -1;
    endfunction

    logic [8:0] fault_status;

    // Core reset landings after the BIST's acknowledge, and ring reset times
    // after its write (0 for none)
    localparam int FAULT_ACK_TARGETS [2] = '{2, 12};
    localparam int FAULT_RING_DELAYS [2] = '{0, 2000};

    task bist_faults(output int cycles);
      string       text;
      logic [15:0] status;
      logic [15:0] data;
      logic [15:0] bist_expected [4];
      logic [8:0]  status_expected;
      int          bank;
      int          plane;
      int          named;

      // Expected faults of the named cells
      status_expected = '0;
      named           = 0;
      foreach (bist_expected[k]) begin
        bist_expected[k] = 16'h0001;
      end
      if ($value$plusargs("fakeram7_128x64_stuck=%s", text)) begin
        bank  = number_after(text, "u_bank");
        plane = number_after(text, "g_plane[");
        if (bank < 0 || bank > 3 || plane < 0 || plane > 7) begin
          fail($sformatf("no plane SRAM in the stuck cell '%s'", text));
        end else begin
          bist_expected[bank] |= 16'h0002 | (16'h0004 << plane);
          status_expected[4 + bank] = 1'b1;
          named++;
        end
      end
      if ($value$plusargs("fakeram_32x46_stuck=%s", text)) begin
        bank = number_after(text, "u_bank");
        if (bank < 0 || bank > 3) begin
          fail($sformatf("no tag SRAM in the stuck cell '%s'", text));
        end else begin
          bist_expected[bank] |= 16'h0402;
          status_expected[4 + bank] = 1'b1;
          named++;
        end
      end
      if ($value$plusargs("fakeram7_2048x39_stuck=%s", text)) begin
        status_expected[8] = 1'b1;
        named++;
      end
      if (named == 0) begin
        fail("the fault run names no stuck cell");
      end

      // STATUS bits 10:2: done, fail, bank and table faults
      status_expected[1:0] = 2'b10;
      status_expected[2]   = named > 0;

      // BIST and its results
      command_length(BIST, "BIST with stuck cells", cycles, status);
      if (status[10:2] != status_expected) begin
        fail($sformatf("STATUS %04h after BIST with stuck cells, expected bits 10:2 %03h", status,
                       status_expected));
      end
      for (int n = 1; n <= 4; n++) begin
        ring_read(n, 0, data);
        if (data[10:0] != bist_expected[n - 1][10:0]) begin
          fail($sformatf("bank %0d BIST_STATUS %04h after BIST with stuck cells, expected %04h", n - 1,
                         data, bist_expected[n - 1]));
        end
      end
      note($sformatf("BIST, stuck cells named %0d: STATUS %04h", named, status));
      fault_status = status_expected;
      bank_results = bist_expected;
    endtask

    // Core reset landing while bank 0's node takes its result again after a
    // ring reset. The node leaves reset on the fourth ring_clk edge after the
    // pin rises, the valid level passes its synchronizer on the next two, and
    // the fault bits are taken on the edge after that. The read goes out in
    // the first cycle in which every byte is taken, so bank 0 reads its
    // register on the edge after the take. The offsets are counted from the
    // ring_clk edge before the release to the edge on which the core's
    // registers load the reset.
    localparam int RETAKE_OFFSETS_NS [3] = '{40, 48, 56};

    task fault_retake(int offset_ns);
      string       what;
      logic [15:0] status;
      logic [15:0] data;
      real         edge_ns;
      int          id;
      what = $sformatf("core reset %0d ns after a ring reset, bank results valid", offset_ns);
      wait_not_busy(what);
      command_start(BIST);
      ring_write(0, 5, BIST);
      clk_wait(BIST_BANK_CYCLES + 300);

      ring_reset_assert();
      repeat (RING_RESET_MIN - 1) begin
        @(posedge ring_clk);
      end
      ring_reset_release();
      edge_ns = $realtime - 2.0;
      ring_send(1'b0, 1, 0, 16'h0000, id);
      #(edge_ns + offset_ns - (RESET_LANDING + 0.5) * period_ns - $realtime);
      core_reset();

      ring_wait(id, data);
      bank_result_check(what, 0, data, 1'b0);
      wait_open(what);
      command_poll(what, status);
      if (status[1] || (status[10:2] != 9'd0 && status[10:2] != RESULT_ABORTED)) begin
        fail($sformatf("%s: STATUS %04h, expected no result or aborted alone", what, status));
      end
      note($sformatf("%s: bank 0 BIST_STATUS %04h, STATUS %04h", what, data, status));
    endtask

    // The BISTs and core resets leave every line invalid and every tile
    // non-uniform, so the run ends without a flush
    task test_fault();
      logic [15:0] status;
      logic [15:0] data;
      int          cycles;
      int          landed;
      string       what;
      start_run();
      scan_phase();
      bist_faults(cycles);

      // Ring reset while the BIST runs
      bist_ring_reset("BIST with stuck cells under ring reset", 2500, fault_status);

      // Core reset just after the BIST's acknowledge, with the bank results
      // read while it acts and after the sweeps. The second BIST also has a
      // ring reset, so that node 0 asks for the result with code 0.
      foreach (FAULT_ACK_TARGETS[k]) begin
        what = FAULT_RING_DELAYS[k] > 0 ? "BIST with stuck cells under ring reset" :
                                          "BIST with stuck cells";
        reset_after_ack(BIST, what, cycles, FAULT_ACK_TARGETS[k], 1'b1, FAULT_RING_DELAYS[k],
                        landed, status);
        ack_result_check(what, landed, status, fault_status);
        for (int bank = 0; bank < 4; bank++) begin
          ring_read(1 + bank, 0, data);
          bank_result_check($sformatf("%s, after a core reset and its sweeps", what), bank, data,
                            1'b1);
        end
        note($sformatf("%s: core reset %0d cycles after the acknowledge, STATUS %04h", what,
                       landed, status));
      end

      // Core reset while bank 0's node takes its result again
      if (bank_results[0][10:1] == 10'd0) begin
        fail("no stuck cell in bank 0, whose result is read after the ring reset");
      end
      foreach (RETAKE_OFFSETS_NS[k]) begin
        fault_retake(RETAKE_OFFSETS_NS[k]);
      end
    endtask

  endclass

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    test_sequence runner;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    test_name = test;
    case (test)
      "random":    watchdog_limit = 400000;
      "stream":    watchdog_limit = 100000;
      "peak":      watchdog_limit = 100000;
      "virus":     watchdog_limit = 150000;
      "miss":      watchdog_limit = 500000;
      "depth":     watchdog_limit = 150000;
      "ring":      watchdog_limit = 600000;
      "reset":     watchdog_limit = 600000;
      "handshake": watchdog_limit = 400000;
      "fault":     watchdog_limit = 200000;
      default: begin
        fail($sformatf("unknown run %s", test));
        finish_run();
      end
    endcase
    runner = new();
    case (test)
      "random":    runner.test_random();
      "stream":    runner.test_stream();
      "peak":      runner.test_peak();
      "virus":     runner.test_virus();
      "miss":      runner.test_miss();
      "depth":     runner.test_depth();
      "ring":      runner.test_ring();
      "reset":     runner.test_reset();
      "handshake": runner.test_handshake();
      "fault":     runner.test_fault();
      default:     ;
    endcase
    runner.drain();
    finish_run();
  end

endmodule
