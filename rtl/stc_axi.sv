// ============================================================================
// stc_axi.sv          AXI4 master for line fills and write-backs
// ============================================================================

module stc_axi
  import stc_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_sync_n,
  input  logic                          scan_en,
  input  logic                          link_up,
  input  logic [33:0]                   base,

  // Write queue
  input  logic                          write_push,
  input  logic [13:0]                   write_tile,
  input  logic                          write_uniform,
  input  logic [7:0]                    write_value,
  output logic [5:0]                    write_free,
  output logic [2:0]                    uniform_free,

  // Read queue
  input  logic                          read_push,
  input  logic [13:0]                   read_tile,
  output logic [5:0]                    read_free,

  // Bank eviction and fill buses
  input  logic [3:0]                    evict_valid,
  output logic [3:0]                    evict_ready,
  input  logic [3:0][AXI_DATA_BITS-1:0] evict_data,
  output logic [3:0]                    fill_valid,
  output logic [AXI_DATA_BITS-1:0]      fill_data,
  input  logic [3:0]                    fill_credit,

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

  localparam int WRITES       = 32;
  localparam int READS        = 32;
  localparam int UNIFORMS     = 4;
  localparam int FILL_CREDITS = 2;
  localparam int W_ENTRIES    = 3;
  localparam int W_SLICES     = 8;
  localparam int WPTR_BITS    = 5;
  localparam int RPTR_BITS    = 5;
  localparam int UPTR_BITS    = 2;
  localparam int ADDR_BITS    = AXI_ADDR_MSB - AXI_ADDR_LSB + 1;
  localparam int BEAT_BITS    = AXI_DATA_BITS + 1;
  localparam int SLICE_BITS   = AXI_DATA_BITS / W_SLICES;

  // --------------------------------------------------------------------------
  // Local reset
  // --------------------------------------------------------------------------

  // The unit's copy of the distribution register. The AXI valid and ready
  // registers also clear from the synchronizer one cycle ahead, so that the
  // port is idle in the cycle in which the unit is reset.
  logic rst_n;
  logic port_clear;

  always_ff @(posedge clk) begin
    rst_n <= reset_sync_n;
  end

  assign port_clear = !rst_n | !reset_sync_n;

  logic                 bready_q;

  always_ff @(posedge clk) begin
    if (port_clear) begin
      bready_q <= 1'b0;
    end else begin
      bready_q <= link_up;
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
  logic [WRITES-1:0]    wq_aw_hot_q;
  logic [WRITES-1:0]    wq_w_hot_q;
  logic [WPTR_BITS:0]   wq_b_q;
  logic [WRITES-1:0]    wq_valid_q;
  logic [13:0]          wq_tile    [WRITES];
  logic                 wq_uniform [WRITES];
  logic [WPTR_BITS:0]   wq_push_next;
  logic [5:0]           write_free_q;
  logic                 b_event_q;
  logic                 b_error_q;

  assign wq_push_next = wq_push_q + {{WPTR_BITS{1'b0}}, write_push};

  for (genvar entry = 0; entry < WRITES; entry++) begin : g_write_entry
    logic        entry_clk;
    logic        load;
    logic [13:0] tile_q;
    logic        uniform_q;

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
    end

    assign wq_tile[entry]    = tile_q;
    assign wq_uniform[entry] = uniform_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_event_q <= 1'b0;
      b_error_q <= 1'b0;
    end else begin
      b_event_q <= axi_bvalid & bready_q;
      b_error_q <= axi_bvalid & bready_q & (axi_bresp != 2'b00);
    end
  end

  // Values of the flush walk's uniform lines
  // Only the walk writes uniform lines, so their values wait in a short
  // queue of their own, in the order of their writes, and the walk waits
  // while it is full.
  logic [UPTR_BITS:0]   uq_push_q;
  logic [UPTR_BITS:0]   uq_pop_q;
  logic [UPTR_BITS:0]   uq_push_next;
  logic [UPTR_BITS:0]   uq_pop_next;
  logic [2:0]           uniform_free_q;
  logic [7:0]           uq_value [UNIFORMS];
  logic                 uniform_push;
  logic                 uniform_pop;

  assign uniform_push = write_push & write_uniform;
  assign uq_push_next = uq_push_q + {{UPTR_BITS{1'b0}}, uniform_push};
  assign uq_pop_next  = uq_pop_q + {{UPTR_BITS{1'b0}}, uniform_pop};

  for (genvar entry = 0; entry < UNIFORMS; entry++) begin : g_uniform_entry
    logic       entry_clk;
    logic [7:0] value_q;

    stc_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (uniform_push & (uq_push_q[UPTR_BITS-1:0] == UPTR_BITS'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value_q <= write_value;
    end

    assign uq_value[entry] = value_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      uq_push_q      <= '0;
      uq_pop_q       <= '0;
      uniform_free_q <= 3'(UNIFORMS);
    end else begin
      uq_push_q      <= uq_push_next;
      uq_pop_q       <= uq_pop_next;
      uniform_free_q <= 3'(UNIFORMS) - 3'(uq_push_next - uq_pop_next);
    end
  end

  // --------------------------------------------------------------------------
  // Write address
  // --------------------------------------------------------------------------

  // The address register takes the next write whenever it is free or its
  // address leaves, from the spare if that holds one. The spare loads only
  // while empty, so axi_awready reaches the valid bits and the address
  // register's select but no clock-gate enable.
  logic                 awvalid_q;
  logic [ADDR_BITS-1:0] awaddr_q;
  logic                 aw_spare_valid_q;
  logic [13:0]          aw_spare_tile_q;
  logic [13:0]          aw_tile;
  logic                 aw_take;
  logic                 aw_pop;
  logic                 aw_free;
  logic                 aw_load;
  logic                 aw_spare_clk;

  // The AW and W pointers are also kept one-hot, so that the entries they
  // point at are read through one AND-OR level.
  always_comb begin
    aw_tile = '0;
    for (int entry = 0; entry < WRITES; entry++) begin
      aw_tile = aw_tile | ({14{wq_aw_hot_q[entry]}} & wq_tile[entry]);
    end
  end
  assign aw_take = (wq_aw_q != wq_push_q) & !aw_spare_valid_q;
  assign aw_pop  = awvalid_q & axi_awready;
  assign aw_free = aw_pop | !awvalid_q;
  assign aw_load = aw_free & (aw_spare_valid_q | aw_take);

  always_ff @(posedge clk) begin
    if (port_clear) begin
      awvalid_q <= 1'b0;
    end else begin
      awvalid_q <= aw_load | !aw_free;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_spare_valid_q <= 1'b0;
    end else begin
      aw_spare_valid_q <= (aw_spare_valid_q | aw_take) & !aw_free;
    end
  end

  stc_clock_gate u_aw_spare_gate (
    .clk       (clk),
    .enable    (aw_take),
    .scan_en   (scan_en),
    .gated_clk (aw_spare_clk)
  );

  always_ff @(posedge aw_spare_clk) begin
    aw_spare_tile_q <= aw_tile;
  end

  always_ff @(posedge clk) begin
    if (aw_load) begin
      awaddr_q <= base + {20'd0, aw_spare_valid_q ? aw_spare_tile_q : aw_tile};
    end
  end

  // --------------------------------------------------------------------------
  // Write data
  // --------------------------------------------------------------------------

  logic                     w_entry;
  logic                     w_entry_after;
  logic [WRITES-1:0]        w_hot_after;
  logic [2:0]               w_head;
  logic [2:0]               w_head_after;
  logic                     w_beat_q;
  logic [3:0]               evict_ready_q;
  logic                     uniform_ready_q;
  logic [3:0]               grant_now;
  logic [3:0]               grant_after;
  logic                     uniform_now;
  logic                     uniform_after;
  logic                     room_if_beat;
  logic                     room_if_none;
  logic [3:0]               evict_if_beat;
  logic [3:0]               evict_if_none;
  logic                     uniform_if_beat;
  logic                     uniform_if_none;
  logic                     beat_in;
  logic                     w_advance;
  logic [AXI_DATA_BITS-1:0] evict_bus;
  logic [BEAT_BITS-1:0]     beat;

  assign w_entry       = wq_w_q != wq_push_q;
  assign w_entry_after = (wq_w_q + 1'b1) != wq_push_q;
  assign w_hot_after   = {wq_w_hot_q[WRITES-2:0], wq_w_hot_q[WRITES-1]};

  // Bank and kind of the entry at the W pointer and of the one after it
  always_comb begin
    w_head       = '0;
    w_head_after = '0;
    for (int entry = 0; entry < WRITES; entry++) begin
      w_head       = w_head | ({3{wq_w_hot_q[entry]}} & {wq_uniform[entry], wq_tile[entry][1:0]});
      w_head_after = w_head_after | ({3{w_hot_after[entry]}} & {wq_uniform[entry], wq_tile[entry][1:0]});
    end
  end

  assign beat_in     = uniform_ready_q | (|(evict_valid & evict_ready_q));
  assign w_advance   = beat_in & w_beat_q;
  assign uniform_pop = w_advance & uniform_ready_q;

  // Banks can offer beats at the same time, in a flush or on misses in
  // several banks, so the bus is selected by the registered grant. A uniform
  // line's value joins the bus as a fifth source, selected by its own grant,
  // so that the bank buses pass one AND-OR level only. The grants are kept
  // in one copy for each 32 bits of the beat, to keep their load small.
  logic [W_SLICES-1:0][3:0] slice_evict_ready_q;
  logic [W_SLICES-1:0]      slice_uniform_ready_q;

  for (genvar slice = 0; slice < W_SLICES; slice++) begin : g_beat_slice
    logic                  slice_beat_in;
    logic [SLICE_BITS-1:0] data;

    // Each copy steps from its own state, so that synthesis does not merge
    // them.
    assign slice_beat_in = slice_uniform_ready_q[slice] | (|(evict_valid & slice_evict_ready_q[slice]));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_evict_ready_q[slice]   <= '0;
        slice_uniform_ready_q[slice] <= 1'b0;
      end else begin
        slice_evict_ready_q[slice]   <= slice_beat_in ? evict_if_beat : evict_if_none;
        slice_uniform_ready_q[slice] <= slice_beat_in ? uniform_if_beat : uniform_if_none;
      end
    end

    always_comb begin
      data = {4{uq_value[uq_pop_q[UPTR_BITS-1:0]]}} & {SLICE_BITS{slice_uniform_ready_q[slice]}};
      for (int bank = 0; bank < 4; bank++) begin
        data = data | ({SLICE_BITS{slice_evict_ready_q[slice][bank]}} & evict_data[bank][slice*SLICE_BITS +: SLICE_BITS]);
      end
    end

    assign evict_bus[slice*SLICE_BITS +: SLICE_BITS] = data;
  end

  assign beat = {w_beat_q, evict_bus};

  // Grants for the entry at the W pointer and for the one after it, which
  // the second beat of an entry moves to
  for (genvar bank = 0; bank < 4; bank++) begin : g_grant
    assign grant_now[bank]   = w_entry & !w_head[2] & (w_head[1:0] == 2'(bank));
    assign grant_after[bank] = w_entry_after & !w_head_after[2] & (w_head_after[1:0] == 2'(bank));
  end

  assign uniform_now   = w_entry & w_head[2];
  assign uniform_after = w_entry_after & w_head_after[2];

  // W buffer
  // A source is granted for the next cycle only if its beat would find one
  // of the three entries free with no beat leaving in this cycle, so that no
  // grant waits for axi_wready. A beat leaves one cycle after it arrives,
  // which passes a beat every cycle while wready is high.
  logic [W_ENTRIES-1:0]     w_write_select_q;
  logic [W_ENTRIES-1:0]     w_read_select [W_SLICES];
  logic [W_ENTRIES-1:0]     w_held_q;
  logic [W_ENTRIES-1:0]     w_held_if_pop;
  logic [W_ENTRIES-1:0]     w_held_if_none;
  logic [1:0]               w_held_count;
  logic                     w_valid_q;
  logic                     w_take;
  logic [BEAT_BITS-1:0]     w_data [W_ENTRIES];
  logic [AXI_DATA_BITS-1:0] w_head_data;
  logic                     w_head_last;

  always_comb begin
    w_held_count = '0;
    for (int entry = 0; entry < W_ENTRIES; entry++) begin
      w_held_count = w_held_count + 2'(w_held_q[entry]);
    end
  end

  assign room_if_beat = w_held_count < 2'd2;
  assign room_if_none = w_held_count < 2'(W_ENTRIES);

  for (genvar bank = 0; bank < 4; bank++) begin : g_ready
    assign evict_if_beat[bank] = (w_beat_q ? grant_after[bank] : grant_now[bank]) & room_if_beat;
    assign evict_if_none[bank] = grant_now[bank] & room_if_none;
  end

  assign uniform_if_beat = (w_beat_q ? uniform_after : uniform_now) & room_if_beat;
  assign uniform_if_none = uniform_now & room_if_none;

  // Grants are registered, so they are derived from the next state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_beat_q        <= 1'b0;
      wq_w_q          <= '0;
      wq_w_hot_q      <= WRITES'(1);
      evict_ready_q   <= '0;
      uniform_ready_q <= 1'b0;
    end else begin
      if (beat_in) begin
        w_beat_q <= !w_beat_q;
      end
      if (w_advance) begin
        wq_w_q     <= wq_w_q + 1'b1;
        wq_w_hot_q <= w_hot_after;
      end
      evict_ready_q   <= beat_in ? evict_if_beat : evict_if_none;
      uniform_ready_q <= beat_in ? uniform_if_beat : uniform_if_none;
    end
  end

  // Entry loads
  // The entry under the write select loads whenever a source is granted. A
  // granted source always finds that entry free, and the select moves on
  // only with a beat, so a load without a beat is overwritten later.
  assign w_take = uniform_ready_q | (|evict_ready_q);

  for (genvar entry = 0; entry < W_ENTRIES; entry++) begin : g_w_entry
    logic                 entry_clk;
    logic [BEAT_BITS-1:0] beat_q;

    stc_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (w_take & w_write_select_q[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat_q <= beat;
    end

    assign w_data[entry] = beat_q;
  end

  // Read side
  // Every register that takes axi_wready has both outcomes formed ahead, so
  // that wready meets only its final select. The read select is kept in one
  // copy for each 32 bits of the beat, to keep the load on the path to
  // axi_wdata small. Each copy steps from its own state, so that synthesis
  // does not merge them.
  for (genvar slice = 0; slice < W_SLICES; slice++) begin : g_w_slice
    logic [W_ENTRIES-1:0]  select_q;
    logic [W_ENTRIES-1:0]  select_step;
    logic [SLICE_BITS-1:0] data;

    assign select_step = w_valid_q ? {select_q[W_ENTRIES-2:0], select_q[W_ENTRIES-1]} : select_q;

    always_ff @(posedge clk) begin
      if (port_clear) begin
        select_q <= W_ENTRIES'(1);
      end else begin
        select_q <= axi_wready ? select_step : select_q;
      end
    end

    always_comb begin
      data = '0;
      for (int entry = 0; entry < W_ENTRIES; entry++) begin
        data = data | ({SLICE_BITS{select_q[entry]}} & w_data[entry][slice*SLICE_BITS +: SLICE_BITS]);
      end
    end

    assign w_read_select[slice]                        = select_q;
    assign w_head_data[slice*SLICE_BITS +: SLICE_BITS] = data;
  end

  always_comb begin
    w_head_last = 1'b0;
    for (int entry = 0; entry < W_ENTRIES; entry++) begin
      w_head_last = w_head_last | (w_read_select[0][entry] & w_data[entry][AXI_DATA_BITS]);
    end
  end

  assign w_held_if_none = w_held_q | ({W_ENTRIES{beat_in}} & w_write_select_q);
  assign w_held_if_pop  = (w_held_q & ~w_read_select[0]) | ({W_ENTRIES{beat_in}} & w_write_select_q);

  always_ff @(posedge clk) begin
    if (port_clear) begin
      w_write_select_q <= W_ENTRIES'(1);
      w_held_q         <= '0;
      w_valid_q        <= 1'b0;
    end else begin
      if (beat_in) begin
        w_write_select_q <= {w_write_select_q[W_ENTRIES-2:0], w_write_select_q[W_ENTRIES-1]};
      end
      w_held_q  <= axi_wready ? w_held_if_pop : w_held_if_none;
      w_valid_q <= beat_in | (axi_wready ? w_held_count > 2'd1 : w_valid_q);
    end
  end

  // --------------------------------------------------------------------------
  // Write queue pointers
  // --------------------------------------------------------------------------

  // The free count is registered from the next push pointer, so every push
  // counts at once. A response frees its entry one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wq_push_q    <= '0;
      wq_aw_q      <= '0;
      wq_aw_hot_q  <= WRITES'(1);
      wq_b_q       <= '0;
      wq_valid_q   <= '0;
      write_free_q <= 6'(WRITES);
    end else begin
      wq_push_q    <= wq_push_next;
      write_free_q <= 6'(WRITES) - (wq_push_next - wq_b_q);
      if (aw_take) begin
        wq_aw_q     <= wq_aw_q + 1'b1;
        wq_aw_hot_q <= {wq_aw_hot_q[WRITES-2:0], wq_aw_hot_q[WRITES-1]};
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

  // An entry stays from its push until its last beat. Its tile gives the
  // address on AR and, in its two lowest bits, the bank that takes its
  // beats on R.
  logic [RPTR_BITS:0]   rq_push_q;
  logic [RPTR_BITS:0]   rq_push_next;
  logic [RPTR_BITS:0]   rq_ar_q;
  logic [RPTR_BITS:0]   rq_r_q;
  logic [READS-1:0]     rq_ar_hot_q;
  logic [READS-1:0]     rq_r_hot_q;
  logic [5:0]           read_free_q;
  logic [13:0]          rq_tile [READS];
  logic [13:0]          ar_tile;
  logic                 ar_queued;
  logic                 ar_offered;
  logic [13:0]          ar_next_tile;
  logic [WRITES-1:0]    raw_match;
  logic                 arvalid_q;
  logic [ADDR_BITS-1:0] araddr_q;
  logic                 ar_spare_valid_q;
  logic [13:0]          ar_spare_tile_q;
  logic                 ar_take;
  logic                 ar_pop;
  logic                 ar_free;
  logic                 ar_load;
  logic                 ar_spare_clk;

  assign rq_push_next = rq_push_q + {{RPTR_BITS{1'b0}}, read_push};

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

  // One-hot copies of the AR and R pointers, as for writes
  always_comb begin
    ar_tile = '0;
    for (int entry = 0; entry < READS; entry++) begin
      ar_tile = ar_tile | ({14{rq_ar_hot_q[entry]}} & rq_tile[entry]);
    end
  end

  // A read pushed into an empty queue goes to the address register in the
  // cycle of its push, which takes a cycle off every miss. Its entry is
  // written as usual and serves the R side.
  assign ar_queued    = rq_ar_q != rq_push_q;
  assign ar_offered   = ar_queued | read_push;
  assign ar_next_tile = ar_queued ? ar_tile : read_tile;

  // Read-after-write hold against every write not yet answered
  for (genvar entry = 0; entry < WRITES; entry++) begin : g_raw
    assign raw_match[entry] = wq_valid_q[entry] & (wq_tile[entry] == ar_next_tile);
  end

  // Address register and spare, as for writes
  assign ar_take = ar_offered & !ar_spare_valid_q & !(|raw_match);
  assign ar_pop  = arvalid_q & axi_arready;
  assign ar_free = ar_pop | !arvalid_q;
  assign ar_load = ar_free & (ar_spare_valid_q | ar_take);

  always_ff @(posedge clk) begin
    if (port_clear) begin
      arvalid_q <= 1'b0;
    end else begin
      arvalid_q <= ar_load | !ar_free;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_spare_valid_q <= 1'b0;
    end else begin
      ar_spare_valid_q <= (ar_spare_valid_q | ar_take) & !ar_free;
    end
  end

  stc_clock_gate u_ar_spare_gate (
    .clk       (clk),
    .enable    (ar_take),
    .scan_en   (scan_en),
    .gated_clk (ar_spare_clk)
  );

  always_ff @(posedge ar_spare_clk) begin
    ar_spare_tile_q <= ar_next_tile;
  end

  always_ff @(posedge clk) begin
    if (ar_load) begin
      araddr_q <= base + {20'd0, ar_spare_valid_q ? ar_spare_tile_q : ar_next_tile};
    end
  end

  // --------------------------------------------------------------------------
  // Read data, fill credits and fill broadcast
  // --------------------------------------------------------------------------

  logic                     rready_q;
  logic                     r_capture;
  logic                     r_second_q;
  logic                     r_last_q;
  logic [RPTR_BITS:0]       rq_r_now;
  logic [RPTR_BITS:0]       rq_r_after;
  logic [READS-1:0]         r_hot_now;
  logic [READS-1:0]         r_hot_after;
  logic                     r_open;
  logic                     head_queued;
  logic                     next_queued;
  logic [1:0]               head_bank;
  logic [1:0]               next_bank;
  logic [3:0]               credit_ok;
  logic                     head_ok;
  logic                     next_ok;
  logic [3:0]               credit_return_q;
  logic [1:0]               credit_q [4];
  logic [3:0]               fill_valid_q;
  logic [AXI_DATA_BITS-1:0] fill_data_q;
  logic                     r_error_q;
  logic                     fill_clk;
  logic                     unused_rlast;

  // The last beat of a read is registered before the R pointer counts it,
  // so that rvalid reaches no adder. The pointer in use adds the registered
  // beat back in. Every read is two beats, so the beat count marks the last
  // one and axi_rlast is not needed.
  assign r_capture    = axi_rvalid & rready_q;
  assign rq_r_now     = rq_r_q + {{RPTR_BITS{1'b0}}, r_last_q};
  assign rq_r_after   = rq_r_now + 1'b1;
  assign head_queued  = rq_r_now != rq_push_q;
  assign next_queued  = head_queued & (rq_r_after != rq_push_q);
  assign r_hot_now    = r_last_q ? {rq_r_hot_q[READS-2:0], rq_r_hot_q[READS-1]} : rq_r_hot_q;
  assign r_hot_after  = {r_hot_now[READS-2:0], r_hot_now[READS-1]};
  assign unused_rlast = axi_rlast;

  always_comb begin
    head_bank = '0;
    next_bank = '0;
    for (int entry = 0; entry < READS; entry++) begin
      head_bank = head_bank | ({2{r_hot_now[entry]}} & rq_tile[entry][1:0]);
      next_bank = next_bank | ({2{r_hot_after[entry]}} & rq_tile[entry][1:0]);
    end
  end

  // A bank has a fill buffer for the head read if it holds a credit now or
  // gets one back in this cycle.
  for (genvar bank = 0; bank < 4; bank++) begin : g_credit_ok
    assign credit_ok[bank] = (credit_q[bank] != 2'd0) | credit_return_q[bank];
  end

  assign head_ok = head_queued & credit_ok[head_bank];
  assign next_ok = next_queued & credit_ok[next_bank];

  // Ready for the next cycle: within a read always, between reads only with
  // a credit of the bank whose read comes next. Both outcomes of this
  // cycle's beat are formed ahead, so rvalid meets only the final select.
  always_ff @(posedge clk) begin
    if (port_clear) begin
      rready_q <= 1'b0;
    end else if (r_second_q) begin
      rready_q <= link_up & (!r_capture | next_ok);
    end else begin
      rready_q <= link_up & (r_capture | head_ok);
    end
  end

  // A credit is spent on the first beat of a read and returns one cycle
  // after the bank's fill_credit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return_q <= '0;
      for (int bank = 0; bank < 4; bank++) begin
        credit_q[bank] <= 2'(FILL_CREDITS);
      end
    end else begin
      credit_return_q <= fill_credit;
      for (int bank = 0; bank < 4; bank++) begin
        credit_q[bank] <= credit_q[bank]
                        - {1'b0, r_capture & !r_second_q & (head_bank == 2'(bank))}
                        + {1'b0, credit_return_q[bank]};
      end
    end
  end

  // Free count as for writes. A finished read frees its entry one cycle
  // after its last beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_push_q    <= '0;
      rq_ar_q      <= '0;
      rq_r_q       <= '0;
      rq_ar_hot_q  <= READS'(1);
      rq_r_hot_q   <= READS'(1);
      r_second_q   <= 1'b0;
      r_last_q     <= 1'b0;
      read_free_q  <= 6'(READS);
      fill_valid_q <= '0;
      r_error_q    <= 1'b0;
    end else begin
      rq_push_q   <= rq_push_next;
      read_free_q <= 6'(READS) - (rq_push_next - rq_r_now);
      if (ar_take) begin
        rq_ar_q     <= rq_ar_q + 1'b1;
        rq_ar_hot_q <= {rq_ar_hot_q[READS-2:0], rq_ar_hot_q[READS-1]};
      end
      rq_r_q      <= rq_r_now;
      rq_r_hot_q  <= r_hot_now;
      r_second_q  <= r_second_q ^ r_capture;
      r_last_q    <= r_capture & r_second_q;
      for (int bank = 0; bank < 4; bank++) begin
        fill_valid_q[bank] <= r_capture & (head_bank == 2'(bank));
      end
      r_error_q <= r_capture & (axi_rresp != 2'b00);
    end
  end

  // The fill data register loads in every cycle in which a read is open,
  // because an enable formed from rvalid would miss the input budget. Only
  // beats marked by fill_valid are used.
  assign r_open = rq_ar_q != rq_r_now;

  stc_clock_gate u_fill_gate (
    .clk       (clk),
    .enable    (r_open),
    .scan_en   (scan_en),
    .gated_clk (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_data_q <= axi_rdata;
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign write_free   = write_free_q;
  assign uniform_free = uniform_free_q;
  assign read_free    = read_free_q;
  assign evict_ready  = evict_ready_q;
  assign fill_valid   = fill_valid_q;
  assign fill_data    = fill_data_q;

  assign axi_awvalid = awvalid_q;
  assign axi_awaddr  = awaddr_q;
  assign axi_wvalid  = w_valid_q;
  assign axi_wdata   = w_head_data;
  assign axi_wlast   = w_head_last;
  assign axi_bready  = bready_q;
  assign axi_arvalid = arvalid_q;
  assign axi_araddr  = araddr_q;
  assign axi_rready  = rready_q;

  assign error = b_error_q | r_error_q;
  assign idle  = (wq_push_q == wq_b_q) & (rq_push_q == rq_r_now) & !(|fill_valid_q);

endmodule
