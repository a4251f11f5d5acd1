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

  logic       core_reset_sync_n;
  logic       west_reset_sync_n;
  logic       middle_reset_sync_n;
  logic       ring_reset_sync_n;
  logic       ring_core_rst_n;

  stc_sync u_core_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_reset_sync_n)
  );

  // Two register stages follow the synchronizer everywhere, so that the
  // whole core leaves reset on the same edge. The first stage is a copy in
  // the west end for the west units, a copy in the middle of the spine for
  // the east units, and the middle command register of each bank. The
  // second stage is the copy in each unit, at each end and above each bank.
  // No run from one stage to the next crosses more than half the core.
  stc_link_reg #(
    .WIDTH (1)
  ) u_reset_west (
    .clk       (clk),
    .rst_n     (core_reset_sync_n),
    .in_level  (1'b1),
    .out_level (west_reset_sync_n)
  );

  stc_link_reg #(
    .WIDTH (1)
  ) u_reset_mid (
    .clk       (clk),
    .rst_n     (core_reset_sync_n),
    .in_level  (1'b1),
    .out_level (middle_reset_sync_n)
  );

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

  // Request, credit and return links
  logic [3:0]                      xbar_valid;
  logic [3:0][BANK_IN_BITS-1:0]    xbar_data;
  logic [3:0]                      xbar_credit;
  logic [3:0]                      bank_in_valid;
  logic [3:0][BANK_IN_BITS-1:0]    bank_in_data;
  logic [3:0]                      bank_in_credit;
  logic [3:0]                      bank_out_valid;
  logic [3:0][BANK_OUT_BITS-1:0]   bank_out_data;
  logic [3:0]                      spine_out_valid;
  logic [3:0][BANK_OUT_BITS-1:0]   spine_out_data;
  logic [3:0]                      return_valid;
  logic [3:0][BANK_OUT_BITS-1:0]   return_data;

  // Table links
  logic [3:0]                      tbl_req_valid;
  logic [3:0]                      tbl_req_ready;
  logic [3:0][TBL_REQ_BITS-1:0]    tbl_req_data;
  logic [3:0]                      utt_req_valid;
  logic [3:0]                      utt_req_ready;
  logic [3:0][TBL_REQ_BITS-1:0]    utt_req_data;
  logic [3:0]                      utt_rsp_valid;
  logic [TBL_RSP_BITS-1:0]         utt_rsp_data;
  logic [3:0]                      tbl_rsp_valid;
  logic [3:0][TBL_RSP_BITS-1:0]    tbl_rsp_data;

  // Fill and eviction links
  logic [3:0]                      axi_fill_valid;
  logic [AXI_DATA_BITS-1:0]        axi_fill_data;
  logic [3:0]                      axi_fill_credit;
  logic [3:0]                      fill_valid;
  logic [3:0][AXI_DATA_BITS-1:0]   fill_data;
  logic [3:0]                      fill_credit;
  logic [3:0]                      axi_evict_valid;
  logic [3:0]                      axi_evict_ready;
  logic [3:0][AXI_DATA_BITS-1:0]   axi_evict_data;
  logic [3:0]                      evict_valid;
  logic [3:0]                      evict_ready;
  logic [3:0][AXI_DATA_BITS-1:0]   evict_data;

  // Bank commands and status, on the sequencer's side and on the banks'
  logic [3:0]                      bank_rst_n;
  logic [3:0]                      bank_done;
  logic [3:0]                      bank_bist_fail;
  logic [3:0]                      ctl_flush;
  logic [3:0]                      ctl_clear;
  logic [3:0]                      ctl_bist;
  logic [3:0]                      ctl_done;
  logic [3:0]                      ctl_bist_fail;
  logic [4:0]                      ring_valid;
  logic [4:0][7:0]                 ring_data;

  // Control, as driven at one end and as registered at the other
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
  logic                            west_rst_n;
  logic                            west_walk_done;
  logic                            west_utt_idle;
  logic                            west_axi_idle;
  logic                            west_axi_error;
  logic                            west_bist_busy;
  logic                            west_bist_done;
  logic [1:0]                      west_bist_fail;
  logic                            east_rst_n;
  logic                            middle_rst_n;
  logic                            east_open;
  logic                            east_link_up;
  logic [33:0]                     east_base;
  logic [7:0]                      east_clear_stencil;
  logic [2:0]                      east_clear_depth;
  logic                            east_walk_sweep;
  logic                            east_walk_clear;
  logic                            east_walk_flush;
  logic                            east_bist_start;

  // AXI queues
  logic                            write_push;
  logic [13:0]                     write_tile;
  logic                            write_uniform;
  logic [7:0]                      write_value;
  logic [5:0]                      write_free;
  logic [2:0]                      uniform_free;
  logic                            read_push;
  logic [13:0]                     read_tile;
  logic [5:0]                      read_free;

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
    .reset_sync_n   (west_reset_sync_n),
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
    .reset_sync_n (west_reset_sync_n),
    .scan_en      (scan_en),
    .block_valid  (block_valid),
    .block_data   (block_data),
    .block_pop    (block_pop),
    .bank_credit  (xbar_credit),
    .bank_valid   (xbar_valid),
    .bank_data    (xbar_data)
  );

  stc_return u_return (
    .clk          (clk),
    .reset_sync_n (west_reset_sync_n),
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
  // Link registers above the banks
  // --------------------------------------------------------------------------

  // Each link register stands above its bank's pins of that link, except
  // where noted, and takes its reset from the bank's own copy of the
  // distribution register. Instance k of an array serves bank k.

  // Bank reset, commands and command status
  // Each passes a middle register, midway between stc_ctrl and the bank,
  // and the bank's own register above its pins. The middle register's reset
  // copy is the first stage of the bank's reset, so every bank's reset has
  // the depth of the units' resets.
  logic [3:0]      bank_reset_sync_n;
  logic [3:0][4:0] ctl_middle_in;
  logic [3:0][4:0] ctl_middle_out;
  logic [3:0][4:0] ctl_bank_in;
  logic [3:0][4:0] ctl_bank_out;

  for (genvar bank = 0; bank < 4; bank++) begin : g_ctl
    assign ctl_middle_in[bank] = {bank_flush, bank_clear, bank_bist, ctl_bank_out[bank][1:0]};
    assign ctl_bank_in[bank]   = {ctl_middle_out[bank][4:2], ctl_done[bank], ctl_bist_fail[bank]};

    assign {ctl_flush[bank], ctl_clear[bank], ctl_bist[bank]} = ctl_bank_out[bank][4:2];
    assign {bank_done[bank], bank_bist_fail[bank]}            = ctl_middle_out[bank][1:0];
  end

  stc_control_reg #(
    .WIDTH (5)
  ) u_ctl_mid [3:0] (
    .clk          (clk),
    .reset_sync_n (core_reset_sync_n),
    .rst_n        (bank_reset_sync_n),
    .in_level     (ctl_middle_in),
    .out_level    (ctl_middle_out)
  );

  stc_control_reg #(
    .WIDTH (5)
  ) u_ctl_reg [3:0] (
    .clk          (clk),
    .reset_sync_n (bank_reset_sync_n),
    .rst_n        (bank_rst_n),
    .in_level     (ctl_bank_in),
    .out_level    (ctl_bank_out)
  );

  // Requests. Bank 0 needs no register for its short run from the crossbar
  // and keeps its slice, so that every bank has the same latency.
  stc_spine_slice #(
    .WIDTH (BANK_IN_BITS)
  ) u_req_slice [3:0] (
    .clk       (clk),
    .rst_n     (bank_rst_n),
    .scan_en   (scan_en),
    .in_valid  (xbar_valid),
    .in_data   (xbar_data),
    .out_valid (bank_in_valid),
    .out_data  (bank_in_data)
  );

  // Input credits
  stc_link_reg #(
    .WIDTH (1)
  ) u_in_credit_reg [3:0] (
    .clk       (clk),
    .rst_n     (bank_rst_n),
    .in_level  (bank_in_credit),
    .out_level (xbar_credit)
  );

  // Pass masks, registered above the bank and again at the west end in
  // front of the reorder buffers, whose write takes most of a cycle
  stc_spine_slice #(
    .WIDTH (BANK_OUT_BITS)
  ) u_rsp_slice [3:0] (
    .clk       (clk),
    .rst_n     (bank_rst_n),
    .scan_en   (scan_en),
    .in_valid  (bank_out_valid),
    .in_data   (bank_out_data),
    .out_valid (spine_out_valid),
    .out_data  (spine_out_data)
  );

  stc_spine_slice #(
    .WIDTH (BANK_OUT_BITS)
  ) u_rsp_west [3:0] (
    .clk       (clk),
    .rst_n     (west_rst_n),
    .scan_en   (scan_en),
    .in_valid  (spine_out_valid),
    .in_data   (spine_out_data),
    .out_valid (return_valid),
    .out_data  (return_data)
  );

  // Table requests and answers of banks 0 to 2. The request slice's
  // registered free space is the bank's tbl_req_ready, and the link queue in
  // stc_utt is the register at the far end. Bank 0's requests pass a second
  // slice in the middle of the spine, because its run of about 770 um ends
  // in clock-gate enables at both ends.
  logic                    spine_req_valid;
  logic                    spine_req_ready;
  logic [TBL_REQ_BITS-1:0] spine_req_data;

  stc_handshake_slice #(
    .WIDTH (TBL_REQ_BITS)
  ) u_tbl_req_slice [2:0] (
    .clk       (clk),
    .rst_n     (bank_rst_n[2:0]),
    .scan_en   (scan_en),
    .in_valid  (tbl_req_valid[2:0]),
    .in_ready  (tbl_req_ready[2:0]),
    .in_data   (tbl_req_data[2:0]),
    .out_valid ({utt_req_valid[2:1], spine_req_valid}),
    .out_ready ({utt_req_ready[2:1], spine_req_ready}),
    .out_data  ({utt_req_data[2:1], spine_req_data})
  );

  stc_handshake_slice #(
    .WIDTH (TBL_REQ_BITS)
  ) u_tbl_req_mid (
    .clk       (clk),
    .rst_n     (middle_rst_n),
    .scan_en   (scan_en),
    .in_valid  (spine_req_valid),
    .in_ready  (spine_req_ready),
    .in_data   (spine_req_data),
    .out_valid (utt_req_valid[0]),
    .out_ready (utt_req_ready[0]),
    .out_data  (utt_req_data[0])
  );

  // The answers of banks 0 and 1 also pass a register midway between the
  // table logic and the bank, because their runs end in the clock gate of the
  // register above the bank. They still reach the bank at least two cycles
  // ahead of the first fill beat.
  logic [1:0]                   middle_rsp_valid;
  logic [1:0][TBL_RSP_BITS-1:0] middle_rsp_data;

  stc_spine_slice #(
    .WIDTH (TBL_RSP_BITS)
  ) u_tbl_rsp_mid [1:0] (
    .clk       (clk),
    .rst_n     (middle_rst_n),
    .scan_en   (scan_en),
    .in_valid  (utt_rsp_valid[1:0]),
    .in_data   (utt_rsp_data),
    .out_valid (middle_rsp_valid),
    .out_data  (middle_rsp_data)
  );

  stc_spine_slice #(
    .WIDTH (TBL_RSP_BITS)
  ) u_tbl_rsp_reg [2:0] (
    .clk       (clk),
    .rst_n     (bank_rst_n[2:0]),
    .scan_en   (scan_en),
    .in_valid  ({utt_rsp_valid[2], middle_rsp_valid}),
    .in_data   ({utt_rsp_data, middle_rsp_data}),
    .out_valid (tbl_rsp_valid[2:0]),
    .out_data  (tbl_rsp_data[2:0])
  );

  // Bank 3 lies beside the table logic and connects straight to it
  assign utt_req_valid[3] = tbl_req_valid[3];
  assign utt_req_data[3]  = tbl_req_data[3];
  assign tbl_req_ready[3] = utt_req_ready[3];
  assign tbl_rsp_valid[3] = utt_rsp_valid[3];
  assign tbl_rsp_data[3]  = utt_rsp_data;

  // Fill beats. Bank 3 takes the bus straight from the fill data register
  // of stc_axi. Banks 1 and 2 take it from one slice between them, which
  // carries the beat's bank number with its data, and bank 0 from a second
  // slice above its own pins, loaded from the first.
  logic                     fill_middle_valid;
  logic [1:0]               fill_middle_bank;
  logic [AXI_DATA_BITS-1:0] fill_middle_data;

  // The fill valid bits are one-hot, so bits 2 and 1 give the bank number.
  stc_spine_slice #(
    .WIDTH (AXI_DATA_BITS + 2)
  ) u_fill_slice12 (
    .clk       (clk),
    .rst_n     (bank_rst_n[1]),
    .scan_en   (scan_en),
    .in_valid  (|axi_fill_valid[2:0]),
    .in_data   ({axi_fill_valid[2:1], axi_fill_data}),
    .out_valid (fill_middle_valid),
    .out_data  ({fill_middle_bank, fill_middle_data})
  );

  stc_spine_slice #(
    .WIDTH (AXI_DATA_BITS)
  ) u_fill_slice0 (
    .clk       (clk),
    .rst_n     (bank_rst_n[0]),
    .scan_en   (scan_en),
    .in_valid  (fill_middle_valid & (fill_middle_bank == 2'd0)),
    .in_data   (fill_middle_data),
    .out_valid (fill_valid[0]),
    .out_data  (fill_data[0])
  );

  assign fill_valid[1] = fill_middle_valid & (fill_middle_bank == 2'd1);
  assign fill_valid[2] = fill_middle_valid & (fill_middle_bank == 2'd2);
  assign fill_valid[3] = axi_fill_valid[3];
  assign fill_data[1]  = fill_middle_data;
  assign fill_data[2]  = fill_middle_data;
  assign fill_data[3]  = axi_fill_data;

  // Fill credits of banks 0 to 2. Bank 0's credit passes a second register
  // in the middle of the spine, because its run of about 900 um ends in the
  // credit logic of stc_axi.
  logic [2:0] spine_fill_credit;

  stc_link_reg #(
    .WIDTH (1)
  ) u_fill_credit_reg [2:0] (
    .clk       (clk),
    .rst_n     (bank_rst_n[2:0]),
    .in_level  (fill_credit[2:0]),
    .out_level (spine_fill_credit)
  );

  stc_link_reg #(
    .WIDTH (1)
  ) u_fill_credit_mid (
    .clk       (clk),
    .rst_n     (middle_rst_n),
    .in_level  (spine_fill_credit[0]),
    .out_level (axi_fill_credit[0])
  );

  assign axi_fill_credit[2:1] = spine_fill_credit[2:1];
  assign axi_fill_credit[3]   = fill_credit[3];

  // Eviction beats of banks 0 to 2. The slice takes both beats of an
  // eviction at once, with its registered free space as the bank's
  // evict_ready, and the registered grant of stc_axi takes them out.
  // A second slice in the AXI column gives the grant, the bus select and the
  // W entries of stc_axi local registers only.
  logic [2:0]                     spine_evict_valid;
  logic [2:0]                     spine_evict_ready;
  logic [2:0][AXI_DATA_BITS-1:0]  spine_evict_data;

  stc_handshake_slice #(
    .WIDTH (AXI_DATA_BITS)
  ) u_evict_slice [2:0] (
    .clk       (clk),
    .rst_n     (bank_rst_n[2:0]),
    .scan_en   (scan_en),
    .in_valid  (evict_valid[2:0]),
    .in_ready  (evict_ready[2:0]),
    .in_data   (evict_data[2:0]),
    .out_valid (spine_evict_valid),
    .out_ready (spine_evict_ready),
    .out_data  (spine_evict_data)
  );

  stc_handshake_slice #(
    .WIDTH (AXI_DATA_BITS)
  ) u_evict_east [2:0] (
    .clk       (clk),
    .rst_n     (east_rst_n),
    .scan_en   (scan_en),
    .in_valid  (spine_evict_valid),
    .in_ready  (spine_evict_ready),
    .in_data   (spine_evict_data),
    .out_valid (axi_evict_valid[2:0]),
    .out_ready (axi_evict_ready[2:0]),
    .out_data  (axi_evict_data[2:0])
  );

  // Bank 3 lies beside stc_axi and connects straight to it
  assign axi_evict_valid[3] = evict_valid[3];
  assign axi_evict_data[3]  = evict_data[3];
  assign evict_ready[3]     = axi_evict_ready[3];

  // --------------------------------------------------------------------------
  // Table and L2 port
  // --------------------------------------------------------------------------

  stc_utt u_utt (
    .clk           (clk),
    .reset_sync_n  (middle_reset_sync_n),
    .scan_en       (scan_en),
    .open          (east_open),
    .walk_sweep    (east_walk_sweep),
    .walk_clear    (east_walk_clear),
    .walk_flush    (east_walk_flush),
    .clear_stencil (east_clear_stencil),
    .clear_depth   (east_clear_depth),
    .walk_done     (walk_done),
    .idle          (utt_idle),
    .tbl_req_valid (utt_req_valid),
    .tbl_req_ready (utt_req_ready),
    .tbl_req_data  (utt_req_data),
    .tbl_rsp_valid (utt_rsp_valid),
    .tbl_rsp_data  (utt_rsp_data),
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
    .uniform_free  (uniform_free),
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
    .reset_sync_n  (middle_reset_sync_n),
    .scan_en       (scan_en),
    .link_up       (east_link_up),
    .base          (east_base),
    .write_push    (write_push),
    .write_tile    (write_tile),
    .write_uniform (write_uniform),
    .write_value   (write_value),
    .write_free    (write_free),
    .uniform_free  (uniform_free),
    .read_push     (read_push),
    .read_tile     (read_tile),
    .read_free     (read_free),
    .evict_valid   (axi_evict_valid),
    .evict_ready   (axi_evict_ready),
    .evict_data    (axi_evict_data),
    .fill_valid    (axi_fill_valid),
    .fill_data     (axi_fill_data),
    .fill_credit   (axi_fill_credit),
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
    .rst_n        (east_rst_n),
    .start        (east_bist_start),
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
  // Control and ring
  // --------------------------------------------------------------------------

  stc_ctrl u_ctrl (
    .clk                 (clk),
    .reset_sync_n        (west_reset_sync_n),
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
    .utt_idle            (west_utt_idle),
    .axi_idle            (west_axi_idle),
    .axi_error           (west_axi_error),
    .walk_sweep          (walk_sweep),
    .walk_clear          (walk_clear),
    .walk_flush          (walk_flush),
    .walk_done           (west_walk_done),
    .bank_flush          (bank_flush),
    .bank_clear          (bank_clear),
    .bank_bist           (bank_bist),
    .bank_done           (bank_done),
    .bank_bist_fail      (bank_bist_fail),
    .bist_start          (bist_start),
    .bist_busy           (west_bist_busy),
    .bist_done           (west_bist_done),
    .bist_fail           (west_bist_fail)
  );

  // Levels between the two ends of the spine
  // A run of the whole length does not fit in one cycle with logic at either
  // end, so each level passes a register in the middle of the spine as well
  // as one at its receiving end, and the east end's levels a register right
  // behind their logic. stc_ctrl drives its levels from registers. Every
  // level of one direction passes the same registers, so the sequencer sees
  // the east end's levels as they stood together in one earlier cycle.
  localparam int EAST_LEVELS = 51;
  localparam int WEST_LEVELS = 8;

  logic [EAST_LEVELS-1:0] east_levels_middle;
  logic [WEST_LEVELS-1:0] west_levels_east;
  logic [WEST_LEVELS-1:0] west_levels_middle;

  stc_control_reg #(
    .WIDTH (EAST_LEVELS)
  ) u_ctl_east_mid (
    .clk          (clk),
    .reset_sync_n (middle_reset_sync_n),
    .rst_n        (middle_rst_n),
    .in_level     ({open, link_up, walk_sweep, walk_clear, walk_flush, bist_start,
                    base, clear_stencil, clear_depth}),
    .out_level    (east_levels_middle)
  );

  stc_control_reg #(
    .WIDTH (EAST_LEVELS)
  ) u_ctl_east (
    .clk          (clk),
    .reset_sync_n (middle_reset_sync_n),
    .rst_n        (east_rst_n),
    .in_level     (east_levels_middle),
    .out_level    ({east_open, east_link_up, east_walk_sweep, east_walk_clear, east_walk_flush, east_bist_start,
                    east_base, east_clear_stencil, east_clear_depth})
  );

  stc_link_reg #(
    .WIDTH (WEST_LEVELS)
  ) u_ctl_west_send (
    .clk       (clk),
    .rst_n     (east_rst_n),
    .in_level  ({walk_done, utt_idle, axi_idle, axi_error, bist_busy, bist_done, bist_fail}),
    .out_level (west_levels_east)
  );

  stc_link_reg #(
    .WIDTH (WEST_LEVELS)
  ) u_ctl_west_mid (
    .clk       (clk),
    .rst_n     (middle_rst_n),
    .in_level  (west_levels_east),
    .out_level (west_levels_middle)
  );

  stc_control_reg #(
    .WIDTH (WEST_LEVELS)
  ) u_ctl_west (
    .clk          (clk),
    .reset_sync_n (west_reset_sync_n),
    .rst_n        (west_rst_n),
    .in_level     (west_levels_middle),
    .out_level    ({west_walk_done, west_utt_idle, west_axi_idle, west_axi_error,
                    west_bist_busy, west_bist_done, west_bist_fail})
  );

  // Sequencer checks
  // The sequencer reads the east end's levels three cycles late. A command
  // must still start with stc_utt and stc_axi idle in every cycle since the
  // one that the sequencer saw, and the table flush walk with no request left
  // on a table link.
  logic east_idle;

  assign east_idle = utt_idle & axi_idle;

`ifndef SYNTHESIS
  // Gate-level runs start every register from a random state, in which the
  // reset copies may read high before any reset, so the checks hold off
  // until a core reset has been seen.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!west_rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!west_rst_n || !checks_armed)
    (bank_flush | bank_clear | bank_bist) |->
      east_idle && $past(east_idle, 1) && $past(east_idle, 2) && $past(east_idle, 3) && $past(east_idle, 4));

  assert property (@(posedge clk) disable iff (!east_rst_n || !checks_armed)
    east_walk_flush |-> utt_idle && !(|tbl_req_valid) && !(|utt_req_valid) && !spine_req_valid);
`endif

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
    .rst_n          (bank_rst_n[0]),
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
    .tbl_rsp_data   (tbl_rsp_data[0]),
    .fill_valid     (fill_valid[0]),
    .fill_data      (fill_data[0]),
    .fill_credit    (fill_credit[0]),
    .evict_valid    (evict_valid[0]),
    .evict_ready    (evict_ready[0]),
    .evict_data     (evict_data[0]),
    .ctl_flush      (ctl_flush[0]),
    .ctl_clear      (ctl_clear[0]),
    .ctl_bist       (ctl_bist[0]),
    .ctl_done       (ctl_done[0]),
    .bist_fail      (ctl_bist_fail[0]),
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
    .rst_n          (bank_rst_n[1]),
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
    .tbl_rsp_data   (tbl_rsp_data[1]),
    .fill_valid     (fill_valid[1]),
    .fill_data      (fill_data[1]),
    .fill_credit    (fill_credit[1]),
    .evict_valid    (evict_valid[1]),
    .evict_ready    (evict_ready[1]),
    .evict_data     (evict_data[1]),
    .ctl_flush      (ctl_flush[1]),
    .ctl_clear      (ctl_clear[1]),
    .ctl_bist       (ctl_bist[1]),
    .ctl_done       (ctl_done[1]),
    .bist_fail      (ctl_bist_fail[1]),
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
    .rst_n          (bank_rst_n[2]),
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
    .tbl_rsp_data   (tbl_rsp_data[2]),
    .fill_valid     (fill_valid[2]),
    .fill_data      (fill_data[2]),
    .fill_credit    (fill_credit[2]),
    .evict_valid    (evict_valid[2]),
    .evict_ready    (evict_ready[2]),
    .evict_data     (evict_data[2]),
    .ctl_flush      (ctl_flush[2]),
    .ctl_clear      (ctl_clear[2]),
    .ctl_bist       (ctl_bist[2]),
    .ctl_done       (ctl_done[2]),
    .bist_fail      (ctl_bist_fail[2]),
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
    .rst_n          (bank_rst_n[3]),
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
    .tbl_rsp_data   (tbl_rsp_data[3]),
    .fill_valid     (fill_valid[3]),
    .fill_data      (fill_data[3]),
    .fill_credit    (fill_credit[3]),
    .evict_valid    (evict_valid[3]),
    .evict_ready    (evict_ready[3]),
    .evict_data     (evict_data[3]),
    .ctl_flush      (ctl_flush[3]),
    .ctl_clear      (ctl_clear[3]),
    .ctl_bist       (ctl_bist[3]),
    .ctl_done       (ctl_done[3]),
    .bist_fail      (ctl_bist_fail[3]),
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
