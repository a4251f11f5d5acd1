// ============================================================================
// stc_l2_model.sv     AXI4 L2 slave with memory image and checks
// ============================================================================

module stc_l2_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [39:6]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [255:0] axi_wdata,
  input  logic         axi_wlast,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [39:6]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [255:0] axi_rdata,
  output logic         axi_rlast,
  output logic [1:0]   axi_rresp
);

  import stc_pkg::*;
  import stc_tb_pkg::*;

  typedef struct {
    logic [33:0] line;
    line_t       data;
    longint      issued;
    longint      due;
    logic [1:0]  resp;
  } transfer_t;

  // ==========================================================================
  // State
  // ==========================================================================

  logic [33:0]  aw_queue [$];
  line_t        w_queue [$];
  transfer_t    b_queue [$];
  transfer_t    r_queue [$];
  int unsigned  writes_waiting [longint];
  logic [255:0] w_first         = '0;
  int           w_beat          = 0;
  int           r_beat          = 0;

  bit           aw_waiting      = 1'b0;
  bit           w_waiting       = 1'b0;
  bit           ar_waiting      = 1'b0;
  logic [33:0]  aw_held         = '0;
  logic [33:0]  ar_held         = '0;
  logic [255:0] w_held          = '0;
  logic         wlast_held      = 1'b0;

  logic         aw_ready_next   = 1'b0;
  logic         w_ready_next    = 1'b0;
  logic         ar_ready_next   = 1'b0;
  logic         b_valid_next    = 1'b0;
  logic [1:0]   b_resp_next     = 2'd0;
  logic         r_valid_next    = 1'b0;
  logic [255:0] r_data_next     = '0;
  logic         r_last_next     = 1'b0;
  logic [1:0]   r_resp_next     = 2'd0;

  initial begin
    axi_awready = 1'b0;
    axi_wready  = 1'b0;
    axi_arready = 1'b0;
    axi_bvalid  = 1'b0;
    axi_bresp   = 2'd0;
    axi_rvalid  = 1'b0;
    axi_rdata   = '0;
    axi_rlast   = 1'b0;
    axi_rresp   = 2'd0;
  end

  function automatic longint due_after(int unsigned low, int unsigned high);
    return cycle + low + below(high - low + 1);
  endfunction

  function automatic bit in_surface(logic [33:0] line);
    logic [33:0] offset;
    offset = line - core_line_base();
    return offset < TILES;
  endfunction

  function automatic int tile_of(logic [33:0] line);
    logic [33:0] offset;
    offset = line - core_line_base();
    return offset[13:0];
  endfunction

  // Reads open at the port against the limits of misses under traffic: a
  // bank fills at most its outstanding misses, one line per way of a set
  // and one read per tile
  function automatic void read_limits(logic [33:0] line);
    int tile;
    int bank_reads;
    int set_reads;
    tile       = tile_of(line);
    bank_reads = 1;
    set_reads  = 1;
    foreach (r_queue[k]) begin
      if (r_queue[k].line == line) begin
        fail($sformatf("second read of tile %0d while its first is open", tile));
      end
      if (tile_of(r_queue[k].line) % BANKS == tile % BANKS) begin
        bank_reads++;
        if (set_of(tile_of(r_queue[k].line)) == set_of(tile)) begin
          set_reads++;
        end
      end
    end
    if (r_queue.size() + 1 > AXI_READS_MAX) begin
      fail($sformatf("%0d reads open at the AXI port", r_queue.size() + 1));
    end
    if (bank_reads > BANK_MISSES_MAX) begin
      fail($sformatf("%0d reads open for bank %0d", bank_reads, tile % BANKS));
    end
    if (set_reads > WAYS) begin
      fail($sformatf("%0d reads open for set %0d of bank %0d", set_reads, (tile / BANKS) % SETS,
                     tile % BANKS));
    end
    if (r_queue.size() + 1 > l2_reads_peak) begin
      l2_reads_peak = r_queue.size() + 1;
    end
    if (bank_reads > l2_bank_reads_peak[tile % BANKS]) begin
      l2_bank_reads_peak[tile % BANKS] = bank_reads;
    end
    if (set_reads > l2_set_reads_peak) begin
      l2_set_reads_peak = set_reads;
    end
  endfunction

  // ==========================================================================
  // Channels
  // ==========================================================================

  always @(posedge clk) begin
    transfer_t   t;
    logic [33:0] line;

    if (!rst_n) begin
      aw_queue.delete();
      w_queue.delete();
      b_queue.delete();
      r_queue.delete();
      writes_waiting.delete();
      w_beat          = 0;
      r_beat          = 0;
      aw_waiting      = 1'b0;
      w_waiting       = 1'b0;
      ar_waiting      = 1'b0;
      aw_ready_next   = 1'b0;
      w_ready_next    = 1'b0;
      ar_ready_next   = 1'b0;
      b_valid_next    = 1'b0;
      r_valid_next    = 1'b0;
      l2_w_beats_open = 0;
      l2_reads_open   = 0;
      l2_writes_open  = 0;
    end else begin

      // Held transfers must not change
      if (aw_waiting && (!axi_awvalid || axi_awaddr != aw_held)) begin
        fail("AW changed prior its handshake");
      end
      if (w_waiting && (!axi_wvalid || axi_wdata != w_held || axi_wlast != wlast_held)) begin
        fail("W changed prior its handshake");
      end
      if (ar_waiting && (!axi_arvalid || axi_araddr != ar_held)) begin
        fail("AR changed prior its handshake");
      end
      aw_waiting = axi_awvalid && !axi_awready;
      w_waiting  = axi_wvalid && !axi_wready;
      ar_waiting = axi_arvalid && !axi_arready;
      aw_held    = axi_awaddr;
      w_held     = axi_wdata;
      wlast_held = axi_wlast;
      ar_held    = axi_araddr;

      // Write address
      if (axi_awvalid && axi_awready) begin
        line = axi_awaddr;
        aw_queue.push_back(line);
        l2_aw_count++;
        if (in_surface(line) && l2_first_write[tile_of(line) % BANKS] < 0) begin
          l2_first_write[tile_of(line) % BANKS] = cycle;
        end
        writes_waiting[line] = writes_waiting.exists(line) ? writes_waiting[line] + 1 : 1;
      end

      // Write data, two beats a burst
      if (axi_wvalid && axi_wready) begin
        l2_write_beats++;
        if (w_beat == 0) begin
          if (axi_wlast) begin
            fail("WLAST on the first beat of a burst");
          end
          w_first = axi_wdata;
          w_beat  = 1;
        end else begin
          if (!axi_wlast) begin
            fail("no WLAST on the second beat of a burst");
          end
          w_queue.push_back({axi_wdata, w_first});
          w_beat = 0;
        end
      end
      l2_w_beats_open = w_beat;

      // Write completion
      while (aw_queue.size() > 0 && w_queue.size() > 0) begin
        t.line = aw_queue.pop_front();
        t.data = w_queue.pop_front();
        t.due  = due_after(l2_write_latency_min, l2_write_latency_max);
        t.resp = 2'd0;
        if (l2_bad_bresp > 0) begin
          t.resp = 2'd2;
          l2_bad_bresp--;
        end
        if (!in_surface(t.line)) begin
          fail($sformatf("write address %010h outside the surface", {t.line, 6'd0}));
        end else begin
          l2_write_check(t.line, t.data);
        end
        if (l2_logging) begin
          l2_write_log[t.line].push_back(t.data);
        end
        l2_memory[t.line]      = t.data;
        l2_line_writes[t.line] = writes_of(t.line) + 1;
        l2_writes++;
        b_queue.push_back(t);
      end

      // Write response
      if (axi_bvalid && axi_bready) begin
        t = b_queue.pop_front();
        writes_waiting[t.line]--;
        if (writes_waiting[t.line] == 0) begin
          writes_waiting.delete(t.line);
        end
      end

      // Read address; no read of a line whose write awaits its response
      if (axi_arvalid && axi_arready) begin
        line = axi_araddr;
        if (writes_waiting.exists(line) || (axi_awvalid && axi_awaddr == line)) begin
          fail($sformatf("read of line %010h while its write awaits the response",
                         {line, 6'd0}));
        end
        if (!in_surface(line)) begin
          fail($sformatf("read address %010h outside the surface", {line, 6'd0}));
        end else begin
          read_limits(line);
        end
        // The beat is offered from the next edge, so the due cycle is one early
        t.line   = line;
        t.data   = l2_line(line);
        t.issued = cycle;
        t.due    = due_after(l2_read_latency_min - 1, l2_read_latency_max - 1);
        t.resp   = 2'd0;
        if (l2_bad_rresp > 0) begin
          t.resp = 2'd2;
          l2_bad_rresp--;
        end
        l2_line_reads[line] = reads_of(line) + 1;
        l2_reads++;
        r_queue.push_back(t);
      end

      // Read data, two beats a burst; R may wait between bursts only
      if (axi_rvalid && !axi_rready) begin
        if (r_beat == 1) begin
          fail("axi_rready low within a read burst");
        end
        l2_rready_gaps++;
      end
      if (axi_rvalid && axi_rready) begin
        l2_read_beats++;
        if (r_beat == 0) begin
          read_latency_record(cycle - r_queue[0].issued);
          r_beat = 1;
        end else begin
          r_beat = 0;
          l2_line_fills[r_queue[0].line] = fills_of(r_queue[0].line) + 1;
          void'(r_queue.pop_front());
        end
      end

      l2_reads_open  = r_queue.size();
      l2_writes_open = aw_queue.size() + w_queue.size() + b_queue.size() +
                       ((w_beat == 1 && aw_queue.size() == 0) ? 1 : 0);
      if (l2_writes_open > AXI_WRITES_MAX) begin
        fail($sformatf("%0d writes open at the AXI port", l2_writes_open));
      end
      if (l2_writes_open > l2_writes_peak) begin
        l2_writes_peak = l2_writes_open;
      end

      // Next outputs
      aw_ready_next = !l2_aw_stop && chance(l2_aw_ready_pct);
      w_ready_next  = chance(l2_w_ready_pct);
      ar_ready_next = chance(l2_ar_ready_pct);

      if (axi_bvalid && !axi_bready) begin
        b_valid_next = 1'b1;
      end else begin
        b_valid_next = b_queue.size() > 0 && b_queue[0].due <= cycle && chance(l2_b_ready_pct);
        b_resp_next  = (b_queue.size() > 0) ? b_queue[0].resp : 2'd0;
      end

      if (axi_rvalid && !axi_rready) begin
        r_valid_next = 1'b1;
      end else if (r_queue.size() > 0 && r_queue[0].due <= cycle && !chance(l2_r_gap_pct)) begin
        r_valid_next = 1'b1;
        r_data_next  = r_beat ? r_queue[0].data[511:256] : r_queue[0].data[255:0];
        r_last_next  = r_beat == 1;
        r_resp_next  = r_queue[0].resp;
      end else begin
        r_valid_next = 1'b0;
        r_data_next  = {8{rand32()}};
        r_last_next  = rand32() % 2;
      end
    end
  end

  always @(negedge clk) begin
    axi_awready = aw_ready_next;
    axi_wready  = w_ready_next;
    axi_arready = ar_ready_next;
    axi_bvalid  = b_valid_next;
    axi_bresp   = b_resp_next;
    axi_rvalid  = r_valid_next;
    axi_rdata   = r_data_next;
    axi_rlast   = r_last_next;
    axi_rresp   = r_resp_next;
  end

endmodule
