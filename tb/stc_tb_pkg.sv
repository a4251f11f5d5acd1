// ============================================================================
// stc_tb_pkg.sv       Testbench scoreboard, golden surface and L2 image
// ============================================================================

package stc_tb_pkg;

  import stc_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Sizes and types
  // ==========================================================================

  localparam int TILES            = 16384;
  localparam int GROUPS           = 4096;
  localparam int BANKS            = 4;
  localparam int SET_COUNT        = BANKS * SETS;
  localparam int ERRORS_SHOWN     = 24;
  localparam int OUTSTANDING_MAX  = 64;
  localparam int COMMAND_GAP      = 1000;
  localparam int COMMAND_CLOSE    = 250;

  // Limits of misses under traffic, as the specification states them
  localparam int AXI_READS_MAX    = 32;
  localparam int AXI_WRITES_MAX   = 32;
  localparam int BANK_MISSES_MAX  = 8;
  localparam int BANK_QUEUE       = 32;
  localparam int SKID_DEPTH       = 2;

  typedef logic [511:0] line_t;

  typedef struct packed {
    logic [2:0]  reserved;
    logic [7:0]  tag;
    logic [2:0]  op_zpass;
    logic [2:0]  op_zfail;
    logic [2:0]  op_sfail;
    logic [2:0]  func;
    logic [7:0]  wmask;
    logic [7:0]  cmask;
    logic [7:0]  ref_value;
    logic        face;
    logic [15:0] zpass;
    logic [15:0] coverage;
    logic [1:0]  quad;
    logic [13:0] tile;
  } block_t;

  typedef struct {
    block_t      block;
    bit          pair;
    bit          wait_free;
    bit          wait_victim;
    bit          case_check;
    logic [15:0] case_pass;
  } item_t;

  typedef struct {
    int unsigned id;
    block_t      block;
    logic [15:0] pass;
    longint      accept_cycle;
    bit          timed;
    bit          miss;
    bit          pair;
    bit          case_check;
    logic [15:0] case_pass;
  } expect_t;

  typedef struct {
    int unsigned id;
    logic [13:0] tile;
    logic [63:0] mask;
  } claim_t;

  typedef struct {
    int unsigned id;
    bit          done;
    logic [63:0] mask;
    line_t       after;
  } step_t;

  typedef struct {
    int unsigned id;
    logic [7:0]  header;
    logic [15:0] data;
    logic [15:0] expected;
    bit          expected_known;
    longint      sent_cycle;
    real         sent_ns;
    bit          optional;
    longint      send_at;
  } packet_t;

  typedef struct {
    block_t      block [2];
    logic [15:0] pass [2];
    bit          accepted [2];
    bit          answered [2];
    line_t       prior;
  } pair_t;

  // ==========================================================================
  // Run state and reporting
  // ==========================================================================

  int unsigned errors      = 0;
  longint      cycle       = 0;
  longint      ring_cycle  = 0;
  string       test_name   = "";

  function automatic void fail(string message);
    errors++;
    if (errors <= ERRORS_SHOWN) begin
      $display("ERROR %0.1f ns cycle %0d: %s", $realtime, cycle, message);
    end
  endfunction

  function automatic void note(string message);
    $display("%0.1f ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================
  // The bench keeps its own generator so that a run repeats exactly for a
  // seed whatever the simulator does to $urandom.

  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic void seed_random(longint unsigned seed);
    random_state = mix64(seed) | 64'h1;
  endfunction

  function automatic logic [31:0] rand32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int unsigned below(int unsigned limit);
    if (limit == 0) begin
      return 0;
    end
    return rand32() % limit;
  endfunction

  function automatic bit chance(int unsigned percent);
    return below(100) < percent;
  endfunction

  // ==========================================================================
  // Pixel operations
  // ==========================================================================

  function automatic int pixel_index(logic [1:0] quad, int i);
    return 8 * (4 * quad[1] + i / 4) + 4 * quad[0] + i % 4;
  endfunction

  function automatic bit stencil_test(logic [2:0] func, logic [7:0] ref_value, logic [7:0] cmask,
                                      logic [7:0] stored);
    logic [7:0] a;
    logic [7:0] s;
    a = ref_value & cmask;
    s = stored & cmask;
    case (func)
      FUNC_NEVER:    return 1'b0;
      FUNC_LESS:     return a < s;
      FUNC_EQUAL:    return a == s;
      FUNC_LEQUAL:   return a <= s;
      FUNC_GREATER:  return a > s;
      FUNC_NOTEQUAL: return a != s;
      FUNC_GEQUAL:   return a >= s;
      default:       return 1'b1;
    endcase
  endfunction

  function automatic logic [7:0] stencil_operation(logic [2:0] op, logic [7:0] stored,
                                                   logic [7:0] ref_value);
    case (op)
      OP_KEEP:      return stored;
      OP_ZERO:      return 8'd0;
      OP_REPLACE:   return ref_value;
      OP_INCR_SAT:  return (stored == 8'hFF) ? 8'hFF : stored + 8'd1;
      OP_DECR_SAT:  return (stored == 8'h00) ? 8'h00 : stored - 8'd1;
      OP_INVERT:    return ~stored;
      OP_INCR_WRAP: return stored + 8'd1;
      default:      return stored - 8'd1;
    endcase
  endfunction

  // Returns {pass, result} of one covered pixel
  function automatic logic [8:0] lane(logic [7:0] stored, logic zpass_bit, logic [7:0] ref_value,
                                      logic [7:0] cmask, logic [7:0] wmask, logic [2:0] func,
                                      logic [2:0] op_sfail, logic [2:0] op_zfail,
                                      logic [2:0] op_zpass);
    bit         tested;
    logic [2:0] op;
    logic [7:0] operated;
    tested = stencil_test(func, ref_value, cmask, stored);
    if (!tested) begin
      op = op_sfail;
    end else if (!zpass_bit) begin
      op = op_zfail;
    end else begin
      op = op_zpass;
    end
    operated = stencil_operation(op, stored, ref_value);
    return {tested & zpass_bit, (stored & ~wmask) | (operated & wmask)};
  endfunction

  // Face rewrite of the interface: a disabled face tests ALWAYS and keeps
  function automatic block_t effective(block_t b, logic [1:0] stencil_ctrl);
    block_t e;
    e = b;
    if (!stencil_ctrl[b.face]) begin
      e.func     = FUNC_ALWAYS;
      e.op_sfail = OP_KEEP;
      e.op_zfail = OP_KEEP;
      e.op_zpass = OP_KEEP;
    end
    return e;
  endfunction

  function automatic logic [63:0] block_mask(block_t b);
    logic [63:0] mask;
    mask = '0;
    for (int i = 0; i < 16; i++) begin
      if (b.coverage[i]) begin
        mask[pixel_index(b.quad, i)] = 1'b1;
      end
    end
    return mask;
  endfunction

  function automatic void block_apply(block_t b, logic [1:0] stencil_ctrl, line_t prior,
                                      output line_t after, output logic [15:0] pass);
    block_t     e;
    logic [8:0] out;
    int         p;
    e     = effective(b, stencil_ctrl);
    after = prior;
    pass  = '0;
    for (int i = 0; i < 16; i++) begin
      if (e.coverage[i]) begin
        p   = pixel_index(e.quad, i);
        out = lane(prior[8*p +: 8], e.zpass[i], e.ref_value, e.cmask, e.wmask, e.func,
                   e.op_sfail, e.op_zfail, e.op_zpass);
        after[8*p +: 8] = out[7:0];
        pass[i]         = out[8];
      end
    end
  endfunction

  function automatic bit line_uniform(line_t line);
    for (int p = 1; p < 64; p++) begin
      if (line[8*p +: 8] != line[7:0]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Configuration
  // ==========================================================================
  // Registers 0 to 4 of node 0 as the ring holds them, and the copy that the
  // core uses.

  localparam logic [15:0] REG_MASK [5] = '{16'hFFFF, 16'hFFFF, 16'h0003, 16'h0003, 16'h07FF};
  localparam logic [15:0] REG_RESET [5] = '{16'h0000, 16'h0000, 16'h0000, 16'h0003, 16'h0000};

  logic [15:0] ring_regs [5];
  logic [15:0] core_regs [5];

  function automatic logic [33:0] line_base_of(logic [15:0] regs [5]);
    return {regs[2][1:0], regs[1], regs[0]};
  endfunction

  function automatic logic [33:0] core_line_base();
    return line_base_of(core_regs);
  endfunction

  function automatic logic [1:0] core_stencil_ctrl();
    return core_regs[3][1:0];
  endfunction

  function automatic void ring_regs_reset();
    for (int r = 0; r < 5; r++) begin
      ring_regs[r] = REG_RESET[r];
    end
  endfunction

  // A base change is allowed only after a flush or a reset, when the golden
  // surface equals the L2, so tiles read from the old base are dropped
  function automatic void core_copy_config();
    logic [33:0] old_base;
    old_base = line_base_of(core_regs);
    for (int r = 0; r < 5; r++) begin
      core_regs[r] = ring_regs[r];
    end
    if (line_base_of(core_regs) != old_base && !default_uniform) begin
      generation++;
    end
  endfunction

  // The core copies the registers at the end of its sweeps, just before the
  // ports open, so the bench copies them at the first transfer after a reset
  bit copy_at_open = 1'b0;

  function automatic void config_at_open();
    if (copy_at_open) begin
      core_copy_config();
      copy_at_open = 1'b0;
    end
  endfunction

  // ==========================================================================
  // L2 image
  // ==========================================================================
  // A line never written holds a fixed function of its address. One line in
  // sixteen is uniform and three in sixteen hold only the values 0 to 3, so
  // that equal compares and uniform evictions are frequent.

  line_t       l2_memory [longint];
  int unsigned l2_line_reads [longint];
  int unsigned l2_line_fills [longint];
  int unsigned l2_line_writes [longint];
  line_t       l2_write_log [longint][$];
  bit          l2_logging      = 1'b0;
  int unsigned l2_reads        = 0;
  int unsigned l2_aw_count     = 0;
  int unsigned l2_writes       = 0;
  longint      l2_read_beats   = 0;
  longint      l2_write_beats  = 0;

  // Back-pressure and latency of the L2 model, set by each run. A read's
  // latency runs from its AR handshake to its first R beat, and a later read
  // waits for the beats of the reads ahead of it.
  int unsigned l2_aw_ready_pct = 100;
  int unsigned l2_w_ready_pct  = 100;
  int unsigned l2_ar_ready_pct = 100;
  int unsigned l2_r_gap_pct    = 0;
  int unsigned l2_b_ready_pct  = 100;
  int unsigned l2_read_latency_min  = 7;
  int unsigned l2_read_latency_max  = 13;
  int unsigned l2_write_latency_min = 4;
  int unsigned l2_write_latency_max = 10;
  bit          l2_aw_stop      = 1'b0;
  int unsigned l2_bad_bresp    = 0;
  int unsigned l2_bad_rresp    = 0;

  // Observed L2 model state
  int unsigned l2_w_beats_open = 0;
  int unsigned l2_reads_open   = 0;
  int unsigned l2_writes_open  = 0;
  int unsigned l2_latency_seen_min = 0;
  int unsigned l2_latency_seen_max = 0;
  longint      l2_latency_samples  = 0;

  // Most transfers outstanding at once since the last restart
  int unsigned l2_reads_peak       = 0;
  int unsigned l2_writes_peak      = 0;
  int unsigned l2_bank_reads_peak [4] = '{0, 0, 0, 0};
  int unsigned l2_set_reads_peak   = 0;
  longint      l2_rready_gaps      = 0;

  // First write address seen for each bank since the last restart
  longint      l2_first_write [4]  = '{-1, -1, -1, -1};

  function automatic void l2_first_write_restart();
    l2_first_write = '{-1, -1, -1, -1};
  endfunction

  function automatic bit l2_every_bank_written();
    for (int bank = 0; bank < 4; bank++) begin
      if (l2_first_write[bank] < 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void l2_peaks_restart();
    l2_reads_peak      = 0;
    l2_writes_peak     = 0;
    l2_bank_reads_peak = '{0, 0, 0, 0};
    l2_set_reads_peak  = 0;
    l2_rready_gaps     = 0;
  endfunction

  function automatic void read_latency_record(longint latency);
    if (l2_latency_samples == 0 || latency < l2_latency_seen_min) begin
      l2_latency_seen_min = latency;
    end
    if (latency > l2_latency_seen_max) begin
      l2_latency_seen_max = latency;
    end
    l2_latency_samples++;
  endfunction

  function automatic void read_latency_restart();
    l2_latency_seen_min = 0;
    l2_latency_seen_max = 0;
    l2_latency_samples  = 0;
  endfunction

  // Settings of runs that do not set their own
  function automatic void l2_normal();
    l2_aw_ready_pct      = 100;
    l2_w_ready_pct       = 100;
    l2_ar_ready_pct      = 100;
    l2_r_gap_pct         = 0;
    l2_b_ready_pct       = 100;
    l2_aw_stop           = 1'b0;
    l2_read_latency_min  = 7;
    l2_read_latency_max  = 13;
    l2_write_latency_min = 4;
    l2_write_latency_max = 10;
  endfunction

  // No stall on any channel: every ready high, B at once, R beats back to back
  function automatic void l2_full_rate(int unsigned read_min, int unsigned read_max);
    l2_aw_ready_pct      = 100;
    l2_w_ready_pct       = 100;
    l2_ar_ready_pct      = 100;
    l2_r_gap_pct         = 0;
    l2_b_ready_pct       = 100;
    l2_aw_stop           = 1'b0;
    l2_read_latency_min  = read_min;
    l2_read_latency_max  = read_max;
    l2_write_latency_min = 0;
    l2_write_latency_max = 0;
  endfunction

  // Plusargs override the run's own L2 settings, for measurements by hand
  function automatic void l2_plusargs();
    int unsigned value;
    if ($value$plusargs("l2_read_min=%d", value)) begin
      l2_read_latency_min = value;
    end
    if ($value$plusargs("l2_read_max=%d", value)) begin
      l2_read_latency_max = value;
    end
    if ($value$plusargs("l2_ready_pct=%d", value)) begin
      l2_aw_ready_pct = value;
      l2_w_ready_pct  = value;
      l2_ar_ready_pct = value;
    end
  endfunction

  function automatic line_t l2_default(logic [33:0] line);
    line_t       value;
    logic [63:0] kind;
    kind = mix64({30'd0, line} ^ 64'h5EED_0000_0000_0001);
    for (int k = 0; k < 8; k++) begin
      value[64*k +: 64] = mix64({27'd0, line, k[2:0]});
    end
    if (kind[3:0] == 4'd0) begin
      value = {64{kind[15:8]}};
    end else if (kind[3:0] <= 4'd3) begin
      value = value & {64{8'h03}};
    end
    return value;
  endfunction

  function automatic line_t l2_line(logic [33:0] line);
    if (l2_memory.exists(line)) begin
      return l2_memory[line];
    end
    return l2_default(line);
  endfunction

  function automatic int unsigned reads_of(logic [33:0] line);
    return l2_line_reads.exists(line) ? l2_line_reads[line] : 0;
  endfunction

  function automatic int unsigned writes_of(logic [33:0] line);
    return l2_line_writes.exists(line) ? l2_line_writes[line] : 0;
  endfunction

  function automatic int unsigned fills_of(logic [33:0] line);
    return l2_line_fills.exists(line) ? l2_line_fills[line] : 0;
  endfunction

  // ==========================================================================
  // Golden surface
  // ==========================================================================
  // Each tile holds its newest value in acceptance order. A tile not touched
  // since the last reset, BIST, flush or clear takes its value from the L2 or
  // from the clear value when first read.

  line_t       surface [TILES];
  int unsigned surface_generation [TILES];
  int unsigned generation       = 1;
  bit          default_uniform  = 1'b0;
  logic [7:0]  default_value    = 8'd0;

  function automatic line_t surface_read(int tile);
    if (surface_generation[tile] != generation) begin
      surface[tile] = default_uniform ? {64{default_value}} : l2_line(core_line_base() + tile);
      surface_generation[tile] = generation;
    end
    return surface[tile];
  endfunction

  function automatic void surface_write(int tile, line_t value);
    surface[tile]            = value;
    surface_generation[tile] = generation;
  endfunction

  // Table model, used only to predict AXI traffic
  bit          table_uniform [TILES];
  int unsigned table_generation [TILES];

  function automatic bit table_is_uniform(int tile);
    if (table_generation[tile] != generation) begin
      return default_uniform;
    end
    return table_uniform[tile];
  endfunction

  function automatic void table_set(int tile, bit uniform);
    table_uniform[tile]    = uniform;
    table_generation[tile] = generation;
  endfunction

  // ==========================================================================
  // Cache model
  // ==========================================================================
  // Each set holds four ways and a pointer. A miss takes as victim the first
  // way not in use in pointer order, and the pointer moves past it. A way is
  // in use while blocks on its line wait or have not left E, which the ports
  // show only in part: a way with no block outstanding is free, and one
  // whose fill read has not ended at the L2, or whose tile had a block
  // accepted in the cycle before on the same port with nothing else
  // outstanding in the bank, is in use. Any other way with blocks outstanding
  // leaves the choice open, and the set's contents become unknown. Blocks of
  // the two ports on one bank may reach it in either order, so a set that
  // sees such a pair of different tiles, one of them a miss, loses its order,
  // and loses its contents at the next eviction.

  localparam int EMPTY = -1;

  int   cache_ways [SET_COUNT][WAYS];
  int   cache_pointer [SET_COUNT];
  bit   cache_dirty [TILES];
  bit   set_order_unknown [SET_COUNT];
  bit   set_contents_unknown [SET_COUNT];
  int   fill_mark [int];
  bit   prediction_valid = 1'b1;
  int   predicted_reads   = 0;
  int   predicted_writes  = 0;
  int   predicted_misses  = 0;
  int   predicted_uniform = 0;
  int   victims_waited    = 0;

  function automatic int set_of(int tile);
    return (tile % BANKS) * SETS + (tile / BANKS) % SETS;
  endfunction

  function automatic int cache_way(int tile);
    int index;
    index = set_of(tile);
    for (int w = 0; w < WAYS; w++) begin
      if (cache_ways[index][w] == tile) begin
        return w;
      end
    end
    return EMPTY;
  endfunction

  function automatic bit cache_resident(int tile);
    return cache_way(tile) != EMPTY;
  endfunction

  function automatic bit cache_known(int tile);
    return !set_contents_unknown[set_of(tile)];
  endfunction

  function automatic void cache_invalidate();
    for (int s = 0; s < SET_COUNT; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        cache_ways[s][w] = EMPTY;
      end
      cache_pointer[s]        = 0;
      set_order_unknown[s]    = 1'b0;
      set_contents_unknown[s] = 1'b0;
    end
    fill_mark.delete();
  endfunction

  function automatic void prediction_start();
    prediction_valid = 1'b1;
    predicted_reads   = 0;
    predicted_writes  = 0;
    predicted_misses  = 0;
    predicted_uniform = 0;
    victims_waited    = 0;
  endfunction

  // ==========================================================================
  // Per-tile history for write-back checks
  // ==========================================================================
  // A write-back may hold any state of a pixel from the newest answered block
  // that covers it onwards, because blocks accepted later may not have reached
  // the bank yet.

  step_t history [int][$];
  line_t history_base [int];

  function automatic void history_add(int tile, line_t prior, int unsigned id, logic [63:0] mask,
                                      line_t after);
    step_t step;
    if (!history.exists(tile)) begin
      history_base[tile] = prior;
    end
    step.id    = id;
    step.done  = 1'b0;
    step.mask  = mask;
    step.after = after;
    history[tile].push_back(step);
  endfunction

  function automatic void history_done(int tile, int unsigned id);
    if (!history.exists(tile)) begin
      return;
    end
    for (int k = 0; k < history[tile].size(); k++) begin
      if (history[tile][k].id == id) begin
        history[tile][k].done = 1'b1;
      end
    end
    while (history[tile].size() > 0 && history[tile][0].done) begin
      history_base[tile] = history[tile][0].after;
      void'(history[tile].pop_front());
    end
    if (history[tile].size() == 0) begin
      history.delete(tile);
      history_base.delete(tile);
    end
  endfunction

  function automatic bit history_allows(int tile, line_t data, output int bad_pixel);
    int          last_done;
    bit          found;
    logic [7:0]  value;
    bad_pixel = -1;
    for (int p = 0; p < 64; p++) begin
      value     = data[8*p +: 8];
      last_done = -1;
      for (int k = 0; k < history[tile].size(); k++) begin
        if (history[tile][k].done && history[tile][k].mask[p]) begin
          last_done = k;
        end
      end
      found = (last_done < 0) && (history_base[tile][8*p +: 8] == value);
      for (int k = 0; k < history[tile].size(); k++) begin
        if (k >= last_done && history[tile][k].mask[p] && history[tile][k].after[8*p +: 8] == value) begin
          found = 1'b1;
        end
      end
      if (!found) begin
        bad_pixel = p;
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Request ports
  // ==========================================================================

  item_t       send_queue [2][$];
  expect_t     expect_queue [2][$];
  claim_t      claims [2][$];
  int unsigned offer_pct [2]     = '{100, 100};
  int unsigned rsp_ready_pct [2] = '{100, 100};
  bit          core_hold         = 1'b1;
  bit          offer_in_hold     = 1'b0;
  int unsigned next_id           = 1;
  longint      accepted [2]      = '{0, 0};
  longint      answered [2]      = '{0, 0};
  longint      last_accept_cycle = 0;
  longint      rsp_ready_low_cycle [2] = '{0, 0};
  longint      response_latency [2]    = '{0, 0};
  longint      first_accept_cycle [2]  = '{-1, -1};
  longint      last_port_accept_cycle [2] = '{0, 0};
  int unsigned pass_bits_seen    = 0;

  // Cycle in which a block on the tile was first accepted, kept until a
  // directed test deletes the entry to time its own blocks
  longint      tile_first_accept [int];

  // Hit latency of the class of the architecture, section 7
  int unsigned hit_samples             = 0;
  int unsigned hit_latency_max         = 0;
  int unsigned hit_samples_bank [4]    = '{0, 0, 0, 0};
  int unsigned hit_latency_bank [4]    = '{0, 0, 0, 0};
  int unsigned hit_latency_min_bank [4] = '{999, 999, 999, 999};

  // Two-port conflict pairs and their possible results
  pair_t       pairs [int];
  line_t       pair_results [int][$];

  function automatic bit claim_conflict(int port, int tile, logic [63:0] mask,
                                        output logic [63:0] taken);
    taken = '0;
    foreach (claims[1-port][k]) begin
      if (claims[1-port][k].tile == tile) begin
        taken = taken | claims[1-port][k].mask;
      end
    end
    return (taken & mask) != 0;
  endfunction

  function automatic void claim_add(int port, int unsigned id, int tile, logic [63:0] mask);
    claim_t c;
    c.id   = id;
    c.tile = tile;
    c.mask = mask;
    claims[port].push_back(c);
  endfunction

  function automatic void claim_remove(int port, int unsigned id);
    foreach (claims[port][k]) begin
      if (claims[port][k].id == id) begin
        claims[port].delete(k);
        return;
      end
    end
  endfunction

  // ==========================================================================
  // Victim choice
  // ==========================================================================

  localparam int WAY_FREE  = 0;
  localparam int WAY_BUSY  = 1;
  localparam int WAY_MAYBE = 2;

  // Newest block outstanding on a tile, from either port; -1 if none
  function automatic longint newest_on(int tile, output int port);
    longint newest;
    newest = -1;
    port   = -1;
    for (int p = 0; p < 2; p++) begin
      foreach (expect_queue[p][k]) begin
        if (expect_queue[p][k].block.tile == tile && expect_queue[p][k].accept_cycle >= newest) begin
          newest = expect_queue[p][k].accept_cycle;
          port   = p;
        end
      end
    end
    return newest;
  endfunction

  function automatic bit bank_holds_only(int bank, int tile);
    for (int p = 0; p < 2; p++) begin
      foreach (expect_queue[p][k]) begin
        if (expect_queue[p][k].block.tile % BANKS == bank && expect_queue[p][k].block.tile != tile) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  function automatic int way_state(int tile, int port);
    int     newest_port;
    longint newest;
    if (tile == EMPTY) begin
      return WAY_FREE;
    end
    newest = newest_on(tile, newest_port);
    if (newest < 0) begin
      return WAY_FREE;
    end
    if (fill_mark.exists(tile) && fills_of(core_line_base() + tile) == fill_mark[tile]) begin
      return WAY_BUSY;
    end
    if (newest_port == port && newest == cycle - 1 && bank_holds_only(tile % BANKS, tile)) begin
      return WAY_BUSY;
    end
    return WAY_MAYBE;
  endfunction

  // Way taken by a miss of the given port, or EMPTY when the ports cannot tell.
  // With every way in use the miss waits in B, and the way whose newest block
  // is oldest frees first, since fills and blocks leave in order.
  function automatic int victim_way(int index, int port);
    int     w;
    int     state;
    int     oldest_way;
    longint oldest;
    longint newest;
    int     newest_port;
    for (int k = 0; k < WAYS; k++) begin
      w     = (cache_pointer[index] + k) % WAYS;
      state = way_state(cache_ways[index][w], port);
      if (state == WAY_FREE) begin
        return w;
      end
      if (state == WAY_MAYBE) begin
        return EMPTY;
      end
    end
    oldest_way = EMPTY;
    oldest     = cycle + 1;
    for (int k = 0; k < WAYS; k++) begin
      w      = (cache_pointer[index] + k) % WAYS;
      newest = newest_on(cache_ways[index][w], newest_port);
      if (newest_port != port) begin
        return EMPTY;
      end
      if (newest < oldest) begin
        oldest     = newest;
        oldest_way = w;
      end
    end
    victims_waited++;
    return oldest_way;
  endfunction

  // A block that hits, or whose miss would take the pointer's way with no
  // block outstanding on it, leaves the victim to the pointer as the
  // reference model takes it
  function automatic bit victim_idle(int tile, int port);
    int index;
    if (cache_resident(tile)) begin
      return 1'b1;
    end
    index = set_of(tile);
    return way_state(cache_ways[index][cache_pointer[index]], port) == WAY_FREE;
  endfunction

  // Returns 1 for a miss
  function automatic bit cache_access(block_t b, int port);
    int  index;
    int  way;
    int  victim;
    bit  full;
    bit  miss;
    index = set_of(b.tile);
    miss  = !cache_resident(b.tile);
    if (miss) begin
      full = 1'b1;
      for (int w = 0; w < WAYS; w++) begin
        full = full && cache_ways[index][w] != EMPTY;
      end
      if (set_order_unknown[index] && full) begin
        set_contents_unknown[index] = 1'b1;
      end
      way = set_contents_unknown[index] ? EMPTY : victim_way(index, port);
      if (way == EMPTY) begin
        set_contents_unknown[index] = 1'b1;
        prediction_valid            = 1'b0;
        way                         = cache_pointer[index];
      end
      victim = cache_ways[index][way];
      if (victim != EMPTY) begin
        fill_mark.delete(victim);
      end
      if (victim != EMPTY && cache_dirty[victim]) begin
        if (line_uniform(surface_read(victim))) begin
          table_set(victim, 1'b1);
          predicted_uniform++;
        end else begin
          table_set(victim, 1'b0);
          predicted_writes++;
        end
      end
      fill_mark.delete(b.tile);
      if (!table_is_uniform(b.tile)) begin
        predicted_reads++;
        fill_mark[b.tile] = fills_of(core_line_base() + b.tile);
      end
      predicted_misses++;
      cache_ways[index][way] = b.tile;
      cache_pointer[index]   = (way + 1) % WAYS;
      cache_dirty[b.tile]    = 1'b0;
    end
    if (b.wmask != 8'd0 && b.coverage != 16'd0) begin
      cache_dirty[b.tile] = 1'b1;
    end
    return miss;
  endfunction

  function automatic bit bank_busy_other(int port, int bank);
    foreach (expect_queue[1-port][k]) begin
      if (expect_queue[1-port][k].block.tile[1:0] == bank) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Order ambiguity between the ports on one set
  function automatic void order_check(int port, block_t b, bit miss);
    int index;
    index = set_of(b.tile);
    foreach (expect_queue[1-port][k]) begin
      if (set_of(expect_queue[1-port][k].block.tile) == index &&
          expect_queue[1-port][k].block.tile != b.tile &&
          (miss || expect_queue[1-port][k].miss)) begin
        set_order_unknown[index] = 1'b1;
      end
    end
  endfunction

  // ==========================================================================
  // Commands seen from the ports
  // ==========================================================================
  // The effect of a ring command is applied to the golden state at the first
  // acceptance after the ports have been closed for a long gap, or when the
  // command is seen complete on the ring with no acceptance since.

  int unsigned command_kind      = 0;
  longint      command_sent      = 0;
  bit          command_applied   = 1'b1;
  int unsigned command_late      = 0;
  int unsigned command_runs      = 0;

  function automatic void command_effect();
    if (command_applied) begin
      return;
    end
    command_applied = 1'b1;
    command_runs++;
    if (expect_queue[0].size() != 0 || expect_queue[1].size() != 0) begin
      fail($sformatf("command %0d ended with %0d and %0d responses not sent", command_kind,
                     expect_queue[0].size(), expect_queue[1].size()));
    end
    if (command_late != 0) begin
      fail($sformatf("%0d transfers accepted after command %0d had closed the ports", command_late,
                     command_kind));
    end
    case (command_kind)
      1: begin
        surface_compare_all("flush");
        generation++;
        default_uniform = 1'b0;
      end
      2: begin
        generation++;
        default_uniform = 1'b1;
        default_value   = core_regs[4][7:0];
        depth_fill(core_regs[4][10:8]);
      end
      4: begin
        generation++;
        default_uniform = 1'b0;
        depth_fill(3'd0);
      end
      default: begin
      end
    endcase
    cache_invalidate();
  endfunction

  function automatic void command_start(int unsigned kind);
    command_kind    = kind;
    command_sent    = cycle;
    command_applied = 1'b0;
    command_late    = 0;
  endfunction

  // Called for every transfer accepted on a request or the depth port
  function automatic void command_watch();
    longint quiet_since;
    if (!command_applied) begin
      quiet_since = (last_accept_cycle > command_sent) ? last_accept_cycle : command_sent;
      if (cycle - quiet_since > COMMAND_GAP) begin
        command_effect();
      end else if (cycle > command_sent + COMMAND_CLOSE) begin
        command_late++;
      end
    end
    last_accept_cycle = cycle;
  endfunction

  // ==========================================================================
  // Block acceptance and responses
  // ==========================================================================

  function automatic void block_accept(int port, item_t item, int unsigned id);
    expect_t     e;
    line_t       prior;
    line_t       after;
    logic [15:0] pass;
    block_t      b;
    int          tile;
    bit          hit_class;
    config_at_open();
    b    = item.block;
    tile = b.tile;
    command_watch();
    if (first_accept_cycle[port] < 0) begin
      first_accept_cycle[port] = cycle;
    end
    last_port_accept_cycle[port] = cycle;
    if (!tile_first_accept.exists(tile)) begin
      tile_first_accept[tile] = cycle;
    end
    accepted[port]++;

    hit_class = expect_queue[port].size() == 0 && !bank_busy_other(port, b.tile[1:0]) &&
                cache_known(tile) && cache_resident(tile);

    e.id           = id;
    e.block        = b;
    e.accept_cycle = cycle;
    e.pair         = item.pair;
    e.case_check   = item.case_check;
    e.case_pass    = item.case_pass;
    e.miss         = cache_access(b, port);
    e.timed        = hit_class && !e.miss;
    order_check(port, b, e.miss);

    prior = surface_read(tile);
    if (item.pair) begin
      pair_accept(port, b, prior);
      e.pass = '0;
    end else begin
      block_apply(b, core_stencil_ctrl(), prior, after, pass);
      e.pass = pass;
      history_add(tile, prior, e.id, block_mask(b), after);
      surface_write(tile, after);
      if (pass != 16'd0) begin
        pass_bits_seen++;
      end
    end
    expect_queue[port].push_back(e);
    if (expect_queue[port].size() > OUTSTANDING_MAX) begin
      fail($sformatf("port %0d accepted a block with %0d outstanding", port,
                     expect_queue[port].size() - 1));
    end
  endfunction

  function automatic void block_response(int port, logic [23:0] data);
    expect_t     e;
    int unsigned latency;
    int          bank;
    answered[port]++;
    if (expect_queue[port].size() == 0) begin
      fail($sformatf("port %0d response %06h with no block outstanding", port, data));
      return;
    end
    e = expect_queue[port].pop_front();
    response_latency[port] = cycle - e.accept_cycle;
    if (data[23:16] != e.block.tag) begin
      fail($sformatf("port %0d response tag %02h, expected %02h (tile %0d)", port, data[23:16],
                     e.block.tag, e.block.tile));
    end
    if (e.pair) begin
      pair_answer(port, e.block, data[15:0]);
    end else if (data[15:0] != e.pass) begin
      fail($sformatf("port %0d tag %02h tile %0d quad %0d pass %04h, expected %04h", port,
                     e.block.tag, e.block.tile, e.block.quad, data[15:0], e.pass));
    end
    if (e.case_check && data[15:0] != e.case_pass) begin
      fail($sformatf("port %0d tag %02h tile %0d pass %04h, the reference model gives %04h", port,
                     e.block.tag, e.block.tile, data[15:0], e.case_pass));
    end
    if (e.timed && rsp_ready_low_cycle[port] < e.accept_cycle) begin
      latency = cycle - e.accept_cycle;
      bank    = e.block.tile[1:0];
      hit_samples++;
      hit_samples_bank[bank]++;
      if (latency > hit_latency_max) begin
        hit_latency_max = latency;
      end
      if (latency > hit_latency_bank[bank]) begin
        hit_latency_bank[bank] = latency;
      end
      if (latency < hit_latency_min_bank[bank]) begin
        hit_latency_min_bank[bank] = latency;
      end
    end
    history_done(e.block.tile, e.id);
    claim_remove(port, e.id);
  endfunction

  function automatic int outstanding(int port);
    return expect_queue[port].size();
  endfunction

  function automatic bit ports_idle();
    return send_queue[0].size() == 0 && send_queue[1].size() == 0 &&
           expect_queue[0].size() == 0 && expect_queue[1].size() == 0 &&
           claims[0].size() == 0 && claims[1].size() == 0;
  endfunction

  // ==========================================================================
  // Two-port conflict pairs
  // ==========================================================================

  function automatic void pair_accept(int port, block_t b, line_t prior);
    int tile;
    tile = b.tile;
    if (!pairs.exists(tile)) begin
      pairs[tile].accepted[0] = 1'b0;
      pairs[tile].accepted[1] = 1'b0;
      pairs[tile].answered[0] = 1'b0;
      pairs[tile].answered[1] = 1'b0;
      pairs[tile].prior   = prior;
    end
    pairs[tile].block[port]    = b;
    pairs[tile].accepted[port] = 1'b1;
  endfunction

  function automatic void pair_answer(int port, block_t b, logic [15:0] pass);
    int          tile;
    line_t       middle;
    line_t       final_a;
    line_t       final_b;
    logic [15:0] pass_a [2];
    logic [15:0] pass_b [2];
    logic [1:0]  ctrl;
    tile = b.tile;
    pairs[tile].pass[port]     = pass;
    pairs[tile].answered[port] = 1'b1;
    if (!(pairs[tile].answered[0] && pairs[tile].answered[1])) begin
      return;
    end
    ctrl = core_stencil_ctrl();
    block_apply(pairs[tile].block[0], ctrl, pairs[tile].prior, middle, pass_a[0]);
    block_apply(pairs[tile].block[1], ctrl, middle, final_a, pass_a[1]);
    block_apply(pairs[tile].block[1], ctrl, pairs[tile].prior, middle, pass_b[1]);
    block_apply(pairs[tile].block[0], ctrl, middle, final_b, pass_b[0]);
    pair_results[tile].delete();
    if (pass_a[0] == pairs[tile].pass[0] && pass_a[1] == pairs[tile].pass[1]) begin
      pair_results[tile].push_back(final_a);
    end
    if (pass_b[0] == pairs[tile].pass[0] && pass_b[1] == pairs[tile].pass[1]) begin
      pair_results[tile].push_back(final_b);
    end
    if (pair_results[tile].size() == 0) begin
      fail($sformatf("tile %0d pair passes %04h %04h fit neither order", tile,
                     pairs[tile].pass[0], pairs[tile].pass[1]));
      pair_results.delete(tile);
    end
    pairs.delete(tile);
  endfunction

  // Resolves a pair against the data seen in the L2; returns 1 if it was one
  function automatic bit pair_resolve(int tile, line_t data);
    bit matched;
    if (!pair_results.exists(tile)) begin
      return 1'b0;
    end
    matched = 1'b0;
    for (int k = 0; k < pair_results[tile].size(); k++) begin
      if (pair_results[tile][k] == data) begin
        matched = 1'b1;
      end
    end
    if (!matched) begin
      fail($sformatf("tile %0d holds a result of neither order of its pair", tile));
    end
    surface_write(tile, data);
    pair_results.delete(tile);
    return 1'b1;
  endfunction

  // ==========================================================================
  // Write-back and flush checks
  // ==========================================================================

  function automatic void l2_write_check(logic [33:0] line, line_t data);
    logic [33:0] offset;
    int          tile;
    int          bad_pixel;
    line_t       expected;
    offset = line - core_line_base();
    if (offset >= TILES) begin
      fail($sformatf("write of line %09h outside the surface at %09h", line, core_line_base()));
      return;
    end
    tile = offset;
    if (pair_resolve(tile, data)) begin
      return;
    end
    if (!history.exists(tile)) begin
      expected = surface_read(tile);
      if (data != expected) begin
        for (int p = 0; p < 64; p++) begin
          if (data[8*p +: 8] != expected[8*p +: 8]) begin
            fail($sformatf("write-back of tile %0d pixel %0d is %02h, expected %02h", tile, p,
                           data[8*p +: 8], expected[8*p +: 8]));
            break;
          end
        end
      end
    end else if (!history_allows(tile, data, bad_pixel)) begin
      fail($sformatf("write-back of tile %0d pixel %0d is %02h, no state of the block order",
                     tile, bad_pixel, data[8*bad_pixel +: 8]));
    end
  endfunction

  function automatic void surface_compare_all(string what);
    line_t       held;
    line_t       expected;
    int unsigned wrong;
    wrong = 0;
    for (int tile = 0; tile < TILES; tile++) begin
      held = l2_line(core_line_base() + tile);
      if (pair_resolve(tile, held)) begin
        continue;
      end
      if (surface_generation[tile] != generation && !default_uniform) begin
        continue;
      end
      expected = surface_read(tile);
      if (held != expected) begin
        wrong++;
        if (wrong <= 4) begin
          for (int p = 0; p < 64; p++) begin
            if (held[8*p +: 8] != expected[8*p +: 8]) begin
              fail($sformatf("after %s the L2 holds tile %0d pixel %0d as %02h, expected %02h",
                             what, tile, p, held[8*p +: 8], expected[8*p +: 8]));
              break;
            end
          end
        end
      end
    end
    if (wrong > 4) begin
      fail($sformatf("after %s the L2 differs in %0d tiles", what, wrong));
    end
  endfunction

  // ==========================================================================
  // Depth port
  // ==========================================================================

  logic [2:0]  depth_state [GROUPS];
  logic [15:0] depth_send_queue [$];
  logic [2:0]  depth_expect_queue [$];
  bit          depth_offering      = 1'b0;
  int unsigned depth_offer_pct     = 100;
  int unsigned depth_ready_pct     = 100;
  longint      depth_accepted      = 0;
  longint      depth_answered      = 0;

  function automatic void depth_fill(logic [2:0] state);
    for (int g = 0; g < GROUPS; g++) begin
      depth_state[g] = state;
    end
  endfunction

  function automatic void depth_accept(logic [15:0] request);
    config_at_open();
    command_watch();
    depth_accepted++;
    if (request[15]) begin
      depth_state[request[11:0]] = request[14:12];
    end
    depth_expect_queue.push_back(depth_state[request[11:0]]);
  endfunction

  function automatic void depth_response(logic [2:0] state);
    logic [2:0] expected;
    depth_answered++;
    if (depth_expect_queue.size() == 0) begin
      fail($sformatf("depth response %0d with no request outstanding", state));
      return;
    end
    expected = depth_expect_queue.pop_front();
    if (state != expected) begin
      fail($sformatf("depth response %0d, expected %0d", state, expected));
    end
  endfunction

  // ==========================================================================
  // Ring
  // ==========================================================================

  packet_t     ring_send_queue [$];
  packet_t     ring_inject_queue [$];
  int unsigned ring_gap         = 1;
  packet_t     ring_expect_queue [$];
  logic [15:0] ring_results [int];
  real         ring_result_ns [int];
  int unsigned ring_next_id     = 1;
  bit          ring_hold        = 1'b1;
  longint      ring_open_cycle  = 64'h7FFF_FFFF_FFFF;
  int          ring_latency     = -1;
  longint      ring_packets     = 0;

  // Expected data of a packet leaving the ring, as far as it is fixed
  function automatic void ring_expect(logic [7:0] header, logic [15:0] data,
                                      output logic [15:0] expected, output bit known);
    bit         write;
    int         node;
    int         address;
    write    = header[7];
    node     = header[6:4];
    address  = header[3:0];
    expected = data;
    known    = 1'b1;
    if (write || node > 4) begin
      return;
    end
    if (node == 0) begin
      if (address < 5) begin
        expected = ring_regs[address];
      end else if (address == 5 || address == 6) begin
        known = 1'b0;
      end else begin
        expected = 16'd0;
      end
    end else if (address == 0) begin
      known = 1'b0;
    end else if (address == 1) begin
      expected = 16'(node - 1);
    end else begin
      expected = 16'd0;
    end
  endfunction

  // Register model update of a write as it passes node 0
  function automatic void ring_model_write(logic [7:0] header, logic [15:0] data);
    int address;
    address = header[3:0];
    if (header[7] && header[6:4] == 3'd0 && address < 5) begin
      ring_regs[address] = data & REG_MASK[address];
    end
  endfunction

  // ==========================================================================
  // Resets seen by the scoreboard
  // ==========================================================================

  function automatic void scoreboard_core_reset();
    for (int port = 0; port < 2; port++) begin
      expect_queue[port].delete();
      claims[port].delete();
    end
    depth_expect_queue.delete();
    history.delete();
    history_base.delete();
    pairs.delete();
    pair_results.delete();
    generation++;
    default_uniform = 1'b0;
    cache_invalidate();
    depth_fill(3'd0);
    command_applied = 1'b1;
    copy_at_open    = 1'b1;
  endfunction

  function automatic void scoreboard_init();
    for (int tile = 0; tile < TILES; tile++) begin
      surface_generation[tile] = 0;
      table_generation[tile]   = 0;
      table_uniform[tile]      = 1'b0;
      cache_dirty[tile]        = 1'b0;
    end
    ring_regs_reset();
    core_copy_config();
    scoreboard_core_reset();
  endfunction

endpackage
