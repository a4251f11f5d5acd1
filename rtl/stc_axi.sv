// ============================================================================
// stc_axi.sv          AXI4 master for line fills and write-backs
// ============================================================================

module stc_axi
  import stc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          link_up,
  input  logic [33:0]                   base,

  // Write queue
  input  logic                          write_push,
  input  logic [13:0]                   write_tile,
  input  logic                          write_uniform,
  input  logic [7:0]                    write_value,
  output logic [3:0]                    write_free,

  // Read queue
  input  logic                          read_push,
  input  logic [13:0]                   read_tile,
  output logic [2:0]                    read_free,

  // Bank eviction and fill buses
  input  logic [3:0]                    evict_valid,
  output logic [3:0]                    evict_ready,
  input  logic [3:0][AXI_DATA_BITS-1:0] evict_data,
  output logic [3:0]                    fill_valid,
  output logic [AXI_DATA_BITS-1:0]      fill_data,

  // AXI4 master
  output logic                          axi_awvalid,
  input  logic                          axi_awready,
  output logic [AXI_ADDR_MSB:AXI_ADDR_LSB] axi_awaddr,
  output logic                          axi_wvalid,
  input  logic                          axi_wready,
  output logic [AXI_DATA_BITS-1:0]      axi_wdata,
  output logic                          axi_wlast,
  input  logic                          axi_bvalid,
  output logic                          axi_bready,
  input  logic [1:0]                    axi_bresp,
  output logic                          axi_arvalid,
  input  logic                          axi_arready,
  output logic [AXI_ADDR_MSB:AXI_ADDR_LSB] axi_araddr,
  input  logic                          axi_rvalid,
  output logic                          axi_rready,
  input  logic [AXI_DATA_BITS-1:0]      axi_rdata,
  input  logic                          axi_rlast,
  input  logic [1:0]                    axi_rresp,

  output logic                          error,
  output logic                          idle
);

  localparam int WRITES      = 8;
  localparam int READS       = 4;
  localparam int WPTR_BITS   = 3;
  localparam int RPTR_BITS   = 2;
  localparam int ADDR_BITS   = AXI_ADDR_MSB - AXI_ADDR_LSB + 1;
  localparam int BEAT_BITS   = AXI_DATA_BITS + 1;

  logic                 bready_q;
  logic                 rready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bready_q <= 1'b0;
      rready_q <= 1'b0;
    end else begin
      bready_q <= link_up;
      rready_q <= link_up;
    end
  end

  // --------------------------------------------------------------------------
  // Write queue
  // --------------------------------------------------------------------------

  // An entry stays from its push until its write response, so that reads
  // are held against every write that has not been answered.
  logic [WPTR_BITS:0]   wq_push_q;
  logic [WPTR_BITS:0]   wq_aw_q;
  logic [WPTR_BITS:0]   wq_w_q;
  logic [WPTR_BITS:0]   wq_b_q;
  logic [WRITES-1:0]    wq_valid_q;
  logic [13:0]          wq_tile    [WRITES];
  logic                 wq_uniform [WRITES];
  logic [7:0]           wq_value   [WRITES];
  logic [WPTR_BITS:0]   wq_used;
  logic                 b_event_q;
  logic [1:0]           b_resp_q;

  assign wq_used    = wq_push_q - wq_b_q;
  assign write_free = 4'(WRITES) - wq_used;

  for (genvar entry = 0; entry < WRITES; entry++) begin : g_write_entry
    logic        entry_clk;
    logic        load;
    logic [13:0] tile_q;
    logic        uniform_q;
    logic [7:0]  value_q;

    assign load = write_push & (wq_push_q[WPTR_BITS-1:0] == WPTR_BITS'(entry));

    stc_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tile_q    <= write_tile;
      uniform_q <= write_uniform;
      value_q   <= write_value;
    end

    assign wq_tile[entry]    = tile_q;
    assign wq_uniform[entry] = uniform_q;
    assign wq_value[entry]   = value_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_event_q <= 1'b0;
    end else begin
      b_event_q <= axi_bvalid & bready_q;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_bvalid && bready_q) begin
      b_resp_q <= axi_bresp;
    end
  end

  // --------------------------------------------------------------------------
  // Write address
  // --------------------------------------------------------------------------

  logic                 awvalid_q;
  logic [ADDR_BITS-1:0] awaddr_q;
  logic                 aw_load;
  logic                 aw_clk;

  assign aw_load = (!awvalid_q | axi_awready) & (wq_aw_q != wq_push_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awvalid_q <= 1'b0;
    end else begin
      awvalid_q <= aw_load | (awvalid_q & !axi_awready);
    end
  end

  stc_clock_gate u_aw_gate (
    .clk       (clk),
    .enable    (aw_load),
    .scan_en   (scan_en),
    .gated_clk (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    awaddr_q <= base + {20'd0, wq_tile[wq_aw_q[WPTR_BITS-1:0]]};
  end

  // --------------------------------------------------------------------------
  // Write data
  // --------------------------------------------------------------------------

  logic                     w_entry;
  logic [WPTR_BITS-1:0]     w_index;
  logic                     w_beat_q;
  logic [3:0]               evict_ready_q;
  logic                     uniform_beat;
  logic                     bank_beat;
  logic                     beat_in;
  logic [AXI_DATA_BITS-1:0] evict_bus;
  logic [BEAT_BITS-1:0]     beat;
  logic [WPTR_BITS:0]       wq_w_next;
  logic                     w_entry_next;
  logic [WPTR_BITS-1:0]     w_index_next;

  logic                     w_head_valid_q;
  logic                     w_tail_valid_q;
  logic [BEAT_BITS-1:0]     w_head_q;
  logic [BEAT_BITS-1:0]     w_tail_q;
  logic                     w_pop;
  logic                     w_head_take_tail;
  logic                     w_head_take_input;
  logic                     w_tail_take_input;
  logic                     w_head_valid_next;
  logic                     w_tail_valid_next;
  logic                     w_head_clk;
  logic                     w_tail_clk;

  assign w_entry = wq_w_q != wq_push_q;
  assign w_index = wq_w_q[WPTR_BITS-1:0];

  // Banks can offer beats at the same time, in a flush or on misses in
  // several banks, so the bus is selected by the registered grant.
  always_comb begin
    evict_bus = '0;
    for (int bank = 0; bank < 4; bank++) begin
      evict_bus = evict_bus | ({AXI_DATA_BITS{evict_ready_q[bank]}} & evict_data[bank]);
    end
  end

  assign uniform_beat = w_entry & wq_uniform[w_index] & !(w_head_valid_q & w_tail_valid_q);
  assign bank_beat    = |(evict_valid & evict_ready_q);
  assign beat_in      = uniform_beat | bank_beat;
  assign beat         = {w_beat_q, wq_uniform[w_index] ? {32{wq_value[w_index]}} : evict_bus};

  assign wq_w_next    = wq_w_q + {{WPTR_BITS{1'b0}}, beat_in & w_beat_q};
  assign w_entry_next = wq_w_next != wq_push_q;
  assign w_index_next = wq_w_next[WPTR_BITS-1:0];

  // Two-entry buffer in front of the W channel
  assign w_pop             = w_head_valid_q & axi_wready;
  assign w_head_take_tail  = (w_pop | !w_head_valid_q) & w_tail_valid_q;
  assign w_head_take_input = (w_pop | !w_head_valid_q) & !w_tail_valid_q & beat_in;
  assign w_tail_take_input = beat_in & !w_head_take_input;
  assign w_head_valid_next = w_head_take_tail | w_head_take_input | (w_head_valid_q & !w_pop);
  assign w_tail_valid_next = w_tail_take_input | (w_tail_valid_q & !w_head_take_tail);

  // Eviction ready is registered, so it is derived from the next state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_beat_q       <= 1'b0;
      wq_w_q         <= '0;
      evict_ready_q  <= '0;
      w_head_valid_q <= 1'b0;
      w_tail_valid_q <= 1'b0;
    end else begin
      if (beat_in) begin
        w_beat_q <= !w_beat_q;
      end
      wq_w_q <= wq_w_next;
      for (int bank = 0; bank < 4; bank++) begin
        evict_ready_q[bank] <= w_entry_next & !wq_uniform[w_index_next]
                             & (wq_tile[w_index_next][1:0] == 2'(bank))
                             & !(w_head_valid_next & w_tail_valid_next);
      end
      w_head_valid_q <= w_head_valid_next;
      w_tail_valid_q <= w_tail_valid_next;
    end
  end

  stc_clock_gate u_w_head_gate (
    .clk       (clk),
    .enable    (w_head_take_tail | w_head_take_input),
    .scan_en   (scan_en),
    .gated_clk (w_head_clk)
  );

  always_ff @(posedge w_head_clk) begin
    w_head_q <= w_head_take_tail ? w_tail_q : beat;
  end

  stc_clock_gate u_w_tail_gate (
    .clk       (clk),
    .enable    (w_tail_take_input),
    .scan_en   (scan_en),
    .gated_clk (w_tail_clk)
  );

  always_ff @(posedge w_tail_clk) begin
    w_tail_q <= beat;
  end

  // --------------------------------------------------------------------------
  // Write queue pointers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wq_push_q  <= '0;
      wq_aw_q    <= '0;
      wq_b_q     <= '0;
      wq_valid_q <= '0;
    end else begin
      if (write_push) begin
        wq_push_q <= wq_push_q + 1'b1;
      end
      if (aw_load) begin
        wq_aw_q <= wq_aw_q + 1'b1;
      end
      if (b_event_q) begin
        wq_b_q <= wq_b_q + 1'b1;
      end
      for (int entry = 0; entry < WRITES; entry++) begin
        if (write_push && wq_push_q[WPTR_BITS-1:0] == WPTR_BITS'(entry)) begin
          wq_valid_q[entry] <= 1'b1;
        end else if (b_event_q && wq_b_q[WPTR_BITS-1:0] == WPTR_BITS'(entry)) begin
          wq_valid_q[entry] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read queue and address
  // --------------------------------------------------------------------------

  logic [RPTR_BITS:0]   rq_push_q;
  logic [RPTR_BITS:0]   rq_ar_q;
  logic [RPTR_BITS:0]   rq_r_q;
  logic [13:0]          rq_tile [READS];
  logic [13:0]          ar_tile;
  logic [WRITES-1:0]    raw_match;
  logic                 arvalid_q;
  logic [ADDR_BITS-1:0] araddr_q;
  logic                 ar_load;
  logic                 ar_clk;

  assign read_free = 3'(READS) - (rq_push_q - rq_r_q);

  for (genvar entry = 0; entry < READS; entry++) begin : g_read_entry
    logic        entry_clk;
    logic        load;
    logic [13:0] tile_q;

    assign load = read_push & (rq_push_q[RPTR_BITS-1:0] == RPTR_BITS'(entry));

    stc_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tile_q <= read_tile;
    end

    assign rq_tile[entry] = tile_q;
  end

  assign ar_tile = rq_tile[rq_ar_q[RPTR_BITS-1:0]];

  // Read-after-write hold
  for (genvar entry = 0; entry < WRITES; entry++) begin : g_raw
    assign raw_match[entry] = wq_valid_q[entry] & (wq_tile[entry] == ar_tile);
  end

  assign ar_load = (!arvalid_q | axi_arready) & (rq_ar_q != rq_push_q) & !(|raw_match);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arvalid_q <= 1'b0;
    end else begin
      arvalid_q <= ar_load | (arvalid_q & !axi_arready);
    end
  end

  stc_clock_gate u_ar_gate (
    .clk       (clk),
    .enable    (ar_load),
    .scan_en   (scan_en),
    .gated_clk (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    araddr_q <= base + {20'd0, ar_tile};
  end

  // --------------------------------------------------------------------------
  // Read data and fill broadcast
  // --------------------------------------------------------------------------

  logic                     r_capture;
  logic [3:0]               fill_valid_q;
  logic [AXI_DATA_BITS-1:0] fill_data_q;
  logic                     r_error_q;
  logic                     fill_clk;
  logic [1:0]               r_bank;

  assign r_capture = axi_rvalid & rready_q;
  assign r_bank    = rq_tile[rq_r_q[RPTR_BITS-1:0]][1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_push_q    <= '0;
      rq_ar_q      <= '0;
      rq_r_q       <= '0;
      fill_valid_q <= '0;
      r_error_q    <= 1'b0;
    end else begin
      if (read_push) begin
        rq_push_q <= rq_push_q + 1'b1;
      end
      if (ar_load) begin
        rq_ar_q <= rq_ar_q + 1'b1;
      end
      if (r_capture && axi_rlast) begin
        rq_r_q <= rq_r_q + 1'b1;
      end
      for (int bank = 0; bank < 4; bank++) begin
        fill_valid_q[bank] <= r_capture & (r_bank == 2'(bank));
      end
      r_error_q <= r_capture & (axi_rresp != 2'b00);
    end
  end

  stc_clock_gate u_fill_gate (
    .clk       (clk),
    .enable    (r_capture),
    .scan_en   (scan_en),
    .gated_clk (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_data_q <= axi_rdata;
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign evict_ready = evict_ready_q;
  assign fill_valid  = fill_valid_q;
  assign fill_data   = fill_data_q;

  assign axi_awvalid = awvalid_q;
  assign axi_awaddr  = awaddr_q;
  assign axi_wvalid  = w_head_valid_q;
  assign axi_wdata   = w_head_q[AXI_DATA_BITS-1:0];
  assign axi_wlast   = w_head_q[AXI_DATA_BITS];
  assign axi_bready  = bready_q;
  assign axi_arvalid = arvalid_q;
  assign axi_araddr  = araddr_q;
  assign axi_rready  = rready_q;

  assign error = (b_event_q & (b_resp_q != 2'b00)) | r_error_q;
  assign idle  = (wq_push_q == wq_b_q) & (rq_push_q == rq_r_q) & !(|fill_valid_q);

endmodule
