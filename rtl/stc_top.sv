// ============================================================================
// stc_top.sv          Segamat-STC stencil cache top level
// ============================================================================

module stc_top
  import stc_pkg::*;
(
  // Clocks and resets
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            ring_clk,
  input  logic                            ring_rst_n,

  // Request ports
  input  logic                            req0_valid,
  output logic                            req0_ready,
  input  logic [REQ_BITS-1:0]             req0_data,
  input  logic                            req1_valid,
  output logic                            req1_ready,
  input  logic [REQ_BITS-1:0]             req1_data,

  // Response ports
  output logic                            rsp0_valid,
  input  logic                            rsp0_ready,
  output logic [RSP_BITS-1:0]             rsp0_data,
  output logic                            rsp1_valid,
  input  logic                            rsp1_ready,
  output logic [RSP_BITS-1:0]             rsp1_data,

  // Depth port
  input  logic                            dep_req_valid,
  output logic                            dep_req_ready,
  input  logic [15:0]                     dep_req_data,
  output logic                            dep_rsp_valid,
  input  logic                            dep_rsp_ready,
  output logic [2:0]                      dep_rsp_data,

  // AXI4 master
  output logic                            axi_awvalid,
  input  logic                            axi_awready,
  output logic [AXI_ADDR_MSB:AXI_ADDR_LSB] axi_awaddr,
  output logic                            axi_wvalid,
  input  logic                            axi_wready,
  output logic [AXI_DATA_BITS-1:0]        axi_wdata,
  output logic                            axi_wlast,
  input  logic                            axi_bvalid,
  output logic                            axi_bready,
  input  logic [1:0]                      axi_bresp,
  output logic                            axi_arvalid,
  input  logic                            axi_arready,
  output logic [AXI_ADDR_MSB:AXI_ADDR_LSB] axi_araddr,
  input  logic                            axi_rvalid,
  output logic                            axi_rready,
  input  logic [AXI_DATA_BITS-1:0]        axi_rdata,
  input  logic                            axi_rlast,
  input  logic [1:0]                      axi_rresp,

  // Register ring
  input  logic                            ring_in_valid,
  input  logic [7:0]                      ring_in_data,
  output logic                            ring_out_valid,
  output logic [7:0]                      ring_out_data,

  // Scan
  input  logic                            scan_en,
  input  logic                            test_mode,
  input  logic [ALL_SCAN_CHAINS-1:0]      scan_in,
  output logic [ALL_SCAN_CHAINS-1:0]      scan_out
);

  localparam int BLOCK_BITS = SEQ_BITS + REQ_TAG_LSB;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_reset_sync_n;
  logic core_rst_n;
  logic ring_reset_sync_n;
  logic ring_core_rst_n;

  stc_sync u_core_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_reset_sync_n)
  );

  // The banks, slices and table BIST take this distribution register. Each
  // top unit holds its own copy, loaded from the same synchronizer, so that
  // every part of the core leaves reset on the same edge.
  always_ff @(posedge clk) begin
    core_rst_n <= core_reset_sync_n;
  end

  stc_sync u_ring_reset_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (ring_rst_n),
    .q     (ring_reset_sync_n)
  );

  always_ff @(posedge ring_clk) begin
    ring_core_rst_n <= ring_reset_sync_n;
  end

  // --------------------------------------------------------------------------
  // Internal nets
  // --------------------------------------------------------------------------

  // Ingress and crossbar
  logic [1:0]                      block_valid;
  logic [1:0][BLOCK_BITS-1:0]      block_data;
  logic [1:0]                      block_pop;
  logic [1:0]                      tag_write;
  logic [1:0][SEQ_BITS-1:0]        tag_seq;
  logic [1:0][7:0]                 tag_value;
  logic [1:0]                      response_pop;
  logic                            ingress_idle;

  // Bank links
  logic [3:0]                      xbar_valid;
  logic [3:0][BANK_IN_BITS-1:0]    xbar_data;
  logic [3:0]                      bank_in_valid;
  logic [3:0][BANK_IN_BITS-1:0]    bank_in_data;
  logic [3:0]                      bank_in_credit;
  logic [3:0]                      bank_out_valid;
  logic [3:0][BANK_OUT_BITS-1:0]   bank_out_data;
  logic [3:0]                      return_valid;
  logic [3:0][BANK_OUT_BITS-1:0]   return_data;
  logic [3:0]                      tbl_req_valid;
  logic [3:0]                      tbl_req_ready;
  logic [3:0][TBL_REQ_BITS-1:0]    tbl_req_data;
  logic [3:0]                      tbl_rsp_valid;
  logic [TBL_RSP_BITS-1:0]         tbl_rsp_data;
  logic [3:0]                      axi_fill_valid;
  logic [AXI_DATA_BITS-1:0]        axi_fill_data;
  logic [3:0]                      fill_valid;
  logic [3:0][AXI_DATA_BITS-1:0]   fill_data;
  logic [3:0]                      axi_evict_valid;
  logic [3:0]                      axi_evict_ready;
  logic [3:0][AXI_DATA_BITS-1:0]   axi_evict_data;
  logic [3:0]                      evict_valid;
  logic [3:0]                      evict_ready;
  logic [3:0][AXI_DATA_BITS-1:0]   evict_data;
  logic [3:0]                      bank_done;
  logic [3:0]                      bank_bist_fail;
  logic [4:0]                      ring_valid;
  logic [4:0][7:0]                 ring_data;

  // Control
  logic                            open;
  logic                            link_up;
  logic [33:0]                     base;
  logic [1:0]                      stencil_enable;
  logic [7:0]                      clear_stencil;
  logic [2:0]                      clear_depth;
  logic                            walk_sweep;
  logic                            walk_clear;
  logic                            walk_flush;
  logic                            walk_done;
  logic                            utt_idle;
  logic                            axi_idle;
  logic                            axi_error;
  logic                            bank_flush;
  logic                            bank_clear;
  logic                            bank_bist;

  // AXI queues
  logic                            write_push;
  logic [13:0]                     write_tile;
  logic                            write_uniform;
  logic [7:0]                      write_value;
  logic [3:0]                      write_free;
  logic                            read_push;
  logic [13:0]                     read_tile;
  logic [2:0]                      read_free;

  // Table BIST
  logic                            bist_start;
  logic                            bist_busy;
  logic                            bist_done;
  logic [1:0]                      bist_fail;
  logic                            bist_select;
  logic [10:0]                     bist_addr;
  logic                            bist_ce;
  logic                            bist_we;
  logic                            bist_pattern;
  logic                            bist_check;
  logic                            bist_expect;
  logic [1:0]                      bist_mismatch;

  // Ring registers
  logic                            reg_write;
  logic [3:0]                      reg_addr;
  logic [15:0]                     reg_wdata;
  logic [15:0]                     reg_rdata;
  logic [33:0]                     ring_base;
  logic [1:0]                      ring_stencil_enable;
  logic [10:0]                     ring_clear_value;
  logic                            ring_config_toggle;
  logic                            command_request;
  logic [2:0]                      command_code;
  logic                            command_ack;
  logic                            core_running;
  logic [7:0]                      command_result;
  logic                            core_open;
  logic                            error_request;
  logic                            error_ack;

  // --------------------------------------------------------------------------
  // Request path
  // --------------------------------------------------------------------------

  stc_ingress u_ingress (
    .clk            (clk),
    .reset_sync_n   (core_reset_sync_n),
    .scan_en        (scan_en),
    .open           (open),
    .stencil_enable (stencil_enable),
    .req_valid      ({req1_valid, req0_valid}),
    .req_ready      ({req1_ready, req0_ready}),
    .req_data       ({req1_data, req0_data}),
    .block_valid    (block_valid),
    .block_data     (block_data),
    .block_pop      (block_pop),
    .tag_write      (tag_write),
    .tag_seq        (tag_seq),
    .tag_value      (tag_value),
    .response_pop   (response_pop),
    .idle           (ingress_idle)
  );

  stc_xbar u_xbar (
    .clk          (clk),
    .reset_sync_n (core_reset_sync_n),
    .scan_en      (scan_en),
    .block_valid  (block_valid),
    .block_data   (block_data),
    .block_pop    (block_pop),
    .bank_credit  (bank_in_credit),
    .bank_valid   (xbar_valid),
    .bank_data    (xbar_data)
  );

  // Every request and return link has one register, at the channel between
  // banks 1 and 2 for banks 2 and 3 and as a pad for banks 0 and 1, so that
  // every bank sees the same latency.
  for (genvar bank = 0; bank < 4; bank++) begin : g_link

    stc_spine_slice #(
      .WIDTH (BANK_IN_BITS)
    ) u_request_slice (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .in_valid  (xbar_valid[bank]),
      .in_data   (xbar_data[bank]),
      .out_valid (bank_in_valid[bank]),
      .out_data  (bank_in_data[bank])
    );

    stc_spine_slice #(
      .WIDTH (BANK_OUT_BITS)
    ) u_return_slice (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .in_valid  (bank_out_valid[bank]),
      .in_data   (bank_out_data[bank]),
      .out_valid (return_valid[bank]),
      .out_data  (return_data[bank])
    );

  end

  stc_return u_return (
    .clk          (clk),
    .reset_sync_n (core_reset_sync_n),
    .scan_en      (scan_en),
    .tag_write    (tag_write),
    .tag_seq      (tag_seq),
    .tag_value    (tag_value),
    .bank_valid   (return_valid),
    .bank_data    (return_data),
    .rsp_valid    ({rsp1_valid, rsp0_valid}),
    .rsp_ready    ({rsp1_ready, rsp0_ready}),
    .rsp_data     ({rsp1_data, rsp0_data}),
    .response_pop (response_pop)
  );

  // --------------------------------------------------------------------------
  // Table and L2 port
  // --------------------------------------------------------------------------

  stc_utt u_utt (
    .clk           (clk),
    .reset_sync_n  (core_reset_sync_n),
    .scan_en       (scan_en),
    .open          (open),
    .walk_sweep    (walk_sweep),
    .walk_clear    (walk_clear),
    .walk_flush    (walk_flush),
    .clear_stencil (clear_stencil),
    .clear_depth   (clear_depth),
    .walk_done     (walk_done),
    .idle          (utt_idle),
    .tbl_req_valid (tbl_req_valid),
    .tbl_req_ready (tbl_req_ready),
    .tbl_req_data  (tbl_req_data),
    .tbl_rsp_valid (tbl_rsp_valid),
    .tbl_rsp_data  (tbl_rsp_data),
    .dep_req_valid (dep_req_valid),
    .dep_req_ready (dep_req_ready),
    .dep_req_data  (dep_req_data),
    .dep_rsp_valid (dep_rsp_valid),
    .dep_rsp_ready (dep_rsp_ready),
    .dep_rsp_data  (dep_rsp_data),
    .write_push    (write_push),
    .write_tile    (write_tile),
    .write_uniform (write_uniform),
    .write_value   (write_value),
    .write_free    (write_free),
    .read_push     (read_push),
    .read_tile     (read_tile),
    .read_free     (read_free),
    .bist_select   (bist_select),
    .bist_addr     (bist_addr),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_pattern  (bist_pattern),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch)
  );

  stc_axi u_axi (
    .clk           (clk),
    .reset_sync_n  (core_reset_sync_n),
    .scan_en       (scan_en),
    .link_up       (link_up),
    .base          (base),
    .write_push    (write_push),
    .write_tile    (write_tile),
    .write_uniform (write_uniform),
    .write_value   (write_value),
    .write_free    (write_free),
    .read_push     (read_push),
    .read_tile     (read_tile),
    .read_free     (read_free),
    .evict_valid   (axi_evict_valid),
    .evict_ready   (axi_evict_ready),
    .evict_data    (axi_evict_data),
    .fill_valid    (axi_fill_valid),
    .fill_data     (axi_fill_data),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rlast     (axi_rlast),
    .axi_rresp     (axi_rresp),
    .error         (axi_error),
    .idle          (axi_idle)
  );

  stc_bist #(
    .ADDR_BITS (11),
    .MEMORIES  (2)
  ) u_bist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .start        (bist_start),
    .busy         (bist_busy),
    .done         (bist_done),
    .fail         (bist_fail),
    .bist_select  (bist_select),
    .bist_addr    (bist_addr),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .mismatch     (bist_mismatch)
  );

  // --------------------------------------------------------------------------
  // Fill and eviction links
  // --------------------------------------------------------------------------

  // Banks 0 and 1 take the fill bus through one slice at the channel between
  // banks 1 and 2, one cycle after banks 2 and 3. The bank numbers of the
  // beat travel with the data.
  logic                     west_fill_valid;
  logic [1:0]               west_fill_bank;
  logic [AXI_DATA_BITS-1:0] west_fill_data;

  stc_spine_slice #(
    .WIDTH (AXI_DATA_BITS + 2)
  ) u_fill_slice (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (axi_fill_valid[0] | axi_fill_valid[1]),
    .in_data   ({axi_fill_valid[1:0], axi_fill_data}),
    .out_valid (west_fill_valid),
    .out_data  ({west_fill_bank, west_fill_data})
  );

  assign fill_valid[0] = west_fill_valid & west_fill_bank[0];
  assign fill_valid[1] = west_fill_valid & west_fill_bank[1];
  assign fill_valid[2] = axi_fill_valid[2];
  assign fill_valid[3] = axi_fill_valid[3];
  assign fill_data[0]  = west_fill_data;
  assign fill_data[1]  = west_fill_data;
  assign fill_data[2]  = axi_fill_data;
  assign fill_data[3]  = axi_fill_data;

  // The eviction links of banks 0 and 1 pass a two-entry slice at the same
  // channel. The slice takes both beats of an eviction at once and offers
  // them to stc_axi, whose registered grant pops them. The bank's own ready
  // is the slice's registered free space.
  for (genvar bank = 0; bank < 2; bank++) begin : g_evict_slice

    logic                     ready_q;
    logic                     accept;
    logic                     pop;
    logic                     head_valid_q;
    logic                     tail_valid_q;
    logic [AXI_DATA_BITS-1:0] head_q;
    logic [AXI_DATA_BITS-1:0] tail_q;
    logic                     head_free;
    logic                     head_load;
    logic                     tail_load;
    logic                     head_valid_next;
    logic                     tail_valid_next;
    logic                     head_clk;
    logic                     tail_clk;

    assign accept          = evict_valid[bank] & ready_q;
    assign pop             = head_valid_q & axi_evict_ready[bank];
    assign head_free       = pop | !head_valid_q;
    assign head_load       = head_free & (tail_valid_q | accept);
    assign tail_load       = accept & !(head_free & !tail_valid_q);
    assign head_valid_next = head_load | (head_valid_q & !pop);
    assign tail_valid_next = tail_load | (tail_valid_q & !head_free);

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        ready_q      <= 1'b0;
        head_valid_q <= 1'b0;
        tail_valid_q <= 1'b0;
      end else begin
        ready_q      <= !(head_valid_next & tail_valid_next);
        head_valid_q <= head_valid_next;
        tail_valid_q <= tail_valid_next;
      end
    end

    stc_clock_gate u_head_gate (
      .clk       (clk),
      .enable    (head_load),
      .scan_en   (scan_en),
      .gated_clk (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_q <= tail_valid_q ? tail_q : evict_data[bank];
    end

    stc_clock_gate u_tail_gate (
      .clk       (clk),
      .enable    (tail_load),
      .scan_en   (scan_en),
      .gated_clk (tail_clk)
    );

    always_ff @(posedge tail_clk) begin
      tail_q <= evict_data[bank];
    end

    assign evict_ready[bank]     = ready_q;
    assign axi_evict_valid[bank] = head_valid_q;
    assign axi_evict_data[bank]  = head_q;

  end

  // Banks 2 and 3 lie near stc_axi and connect straight to it
  for (genvar bank = 2; bank < 4; bank++) begin : g_evict_direct
    assign axi_evict_valid[bank] = evict_valid[bank];
    assign axi_evict_data[bank]  = evict_data[bank];
    assign evict_ready[bank]     = axi_evict_ready[bank];
  end

  // --------------------------------------------------------------------------
  // Control and ring
  // --------------------------------------------------------------------------

  stc_ctrl u_ctrl (
    .clk                 (clk),
    .reset_sync_n        (core_reset_sync_n),
    .ring_reset_n        (ring_core_rst_n),
    .ring_base           (ring_base),
    .ring_stencil_enable (ring_stencil_enable),
    .ring_clear_value    (ring_clear_value),
    .ring_config_toggle  (ring_config_toggle),
    .command_request     (command_request),
    .command_code        (command_code),
    .command_ack         (command_ack),
    .core_running        (core_running),
    .command_result      (command_result),
    .core_open           (core_open),
    .error_request       (error_request),
    .error_ack           (error_ack),
    .base                (base),
    .stencil_enable      (stencil_enable),
    .clear_stencil       (clear_stencil),
    .clear_depth         (clear_depth),
    .open                (open),
    .link_up             (link_up),
    .ingress_idle        (ingress_idle),
    .utt_idle            (utt_idle),
    .axi_idle            (axi_idle),
    .axi_error           (axi_error),
    .walk_sweep          (walk_sweep),
    .walk_clear          (walk_clear),
    .walk_flush          (walk_flush),
    .walk_done           (walk_done),
    .bank_flush          (bank_flush),
    .bank_clear          (bank_clear),
    .bank_bist           (bank_bist),
    .bank_done           (bank_done),
    .bank_bist_fail      (bank_bist_fail),
    .bist_start          (bist_start),
    .bist_busy           (bist_busy),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail)
  );

  stc_ring_node u_ring_node (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_core_rst_n),
    .node_id    (3'd0),
    .in_valid   (ring_in_valid),
    .in_data    (ring_in_data),
    .out_valid  (ring_valid[0]),
    .out_data   (ring_data[0]),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata)
  );

  stc_ring_regs u_ring_regs (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_core_rst_n),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .base            (ring_base),
    .stencil_enable  (ring_stencil_enable),
    .clear_value     (ring_clear_value),
    .config_toggle   (ring_config_toggle),
    .command_request (command_request),
    .command_code    (command_code),
    .command_ack     (command_ack),
    .core_running    (core_running),
    .command_result  (command_result),
    .core_open       (core_open),
    .error_request   (error_request),
    .error_ack       (error_ack)
  );

  assign ring_out_valid = ring_valid[4];
  assign ring_out_data  = ring_data[4];

  // --------------------------------------------------------------------------
  // Top scan chains
  // --------------------------------------------------------------------------

  // The chains are empty in RTL, and the stitch places the flops between
  // each input and its gate.
  assign scan_out[TOP_SCAN_CHAINS-1:0] = scan_in[TOP_SCAN_CHAINS-1:0] & {TOP_SCAN_CHAINS{test_mode}};

  // Bank chains are gated here too, because a bank's timing model does not
  // carry its own gates, so case analysis on test_mode removes these paths.
  localparam int BANK_CHAIN_BITS = 4 * BANK_SCAN_CHAINS;

  logic [BANK_CHAIN_BITS-1:0] bank_scan_in;
  logic [BANK_CHAIN_BITS-1:0] bank_scan_out;

  assign bank_scan_in = scan_in[ALL_SCAN_CHAINS-1:TOP_SCAN_CHAINS] & {BANK_CHAIN_BITS{test_mode}};
  assign scan_out[ALL_SCAN_CHAINS-1:TOP_SCAN_CHAINS] = bank_scan_out & {BANK_CHAIN_BITS{test_mode}};

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  stc_bank u_bank0 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (core_rst_n),
    .ring_rst_n     (ring_core_rst_n),
    .bank_id        (2'd0),
    .in_valid       (bank_in_valid[0]),
    .in_data        (bank_in_data[0]),
    .in_credit      (bank_in_credit[0]),
    .out_valid      (bank_out_valid[0]),
    .out_data       (bank_out_data[0]),
    .tbl_req_valid  (tbl_req_valid[0]),
    .tbl_req_ready  (tbl_req_ready[0]),
    .tbl_req_data   (tbl_req_data[0]),
    .tbl_rsp_valid  (tbl_rsp_valid[0]),
    .tbl_rsp_data   (tbl_rsp_data),
    .fill_valid     (fill_valid[0]),
    .fill_data      (fill_data[0]),
    .evict_valid    (evict_valid[0]),
    .evict_ready    (evict_ready[0]),
    .evict_data     (evict_data[0]),
    .ctl_flush      (bank_flush),
    .ctl_clear      (bank_clear),
    .ctl_bist       (bank_bist),
    .ctl_done       (bank_done[0]),
    .bist_fail      (bank_bist_fail[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (bank_scan_in[0 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out       (bank_scan_out[0 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  stc_bank u_bank1 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (core_rst_n),
    .ring_rst_n     (ring_core_rst_n),
    .bank_id        (2'd1),
    .in_valid       (bank_in_valid[1]),
    .in_data        (bank_in_data[1]),
    .in_credit      (bank_in_credit[1]),
    .out_valid      (bank_out_valid[1]),
    .out_data       (bank_out_data[1]),
    .tbl_req_valid  (tbl_req_valid[1]),
    .tbl_req_ready  (tbl_req_ready[1]),
    .tbl_req_data   (tbl_req_data[1]),
    .tbl_rsp_valid  (tbl_rsp_valid[1]),
    .tbl_rsp_data   (tbl_rsp_data),
    .fill_valid     (fill_valid[1]),
    .fill_data      (fill_data[1]),
    .evict_valid    (evict_valid[1]),
    .evict_ready    (evict_ready[1]),
    .evict_data     (evict_data[1]),
    .ctl_flush      (bank_flush),
    .ctl_clear      (bank_clear),
    .ctl_bist       (bank_bist),
    .ctl_done       (bank_done[1]),
    .bist_fail      (bank_bist_fail[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (bank_scan_in[1 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out       (bank_scan_out[1 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  stc_bank u_bank2 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (core_rst_n),
    .ring_rst_n     (ring_core_rst_n),
    .bank_id        (2'd2),
    .in_valid       (bank_in_valid[2]),
    .in_data        (bank_in_data[2]),
    .in_credit      (bank_in_credit[2]),
    .out_valid      (bank_out_valid[2]),
    .out_data       (bank_out_data[2]),
    .tbl_req_valid  (tbl_req_valid[2]),
    .tbl_req_ready  (tbl_req_ready[2]),
    .tbl_req_data   (tbl_req_data[2]),
    .tbl_rsp_valid  (tbl_rsp_valid[2]),
    .tbl_rsp_data   (tbl_rsp_data),
    .fill_valid     (fill_valid[2]),
    .fill_data      (fill_data[2]),
    .evict_valid    (evict_valid[2]),
    .evict_ready    (evict_ready[2]),
    .evict_data     (evict_data[2]),
    .ctl_flush      (bank_flush),
    .ctl_clear      (bank_clear),
    .ctl_bist       (bank_bist),
    .ctl_done       (bank_done[2]),
    .bist_fail      (bank_bist_fail[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (bank_scan_in[2 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out       (bank_scan_out[2 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  stc_bank u_bank3 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (core_rst_n),
    .ring_rst_n     (ring_core_rst_n),
    .bank_id        (2'd3),
    .in_valid       (bank_in_valid[3]),
    .in_data        (bank_in_data[3]),
    .in_credit      (bank_in_credit[3]),
    .out_valid      (bank_out_valid[3]),
    .out_data       (bank_out_data[3]),
    .tbl_req_valid  (tbl_req_valid[3]),
    .tbl_req_ready  (tbl_req_ready[3]),
    .tbl_req_data   (tbl_req_data[3]),
    .tbl_rsp_valid  (tbl_rsp_valid[3]),
    .tbl_rsp_data   (tbl_rsp_data),
    .fill_valid     (fill_valid[3]),
    .fill_data      (fill_data[3]),
    .evict_valid    (evict_valid[3]),
    .evict_ready    (evict_ready[3]),
    .evict_data     (evict_data[3]),
    .ctl_flush      (bank_flush),
    .ctl_clear      (bank_clear),
    .ctl_bist       (bank_bist),
    .ctl_done       (bank_done[3]),
    .bist_fail      (bank_bist_fail[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (bank_scan_in[3 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out       (bank_scan_out[3 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

endmodule
