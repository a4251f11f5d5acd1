// ============================================================================
// stc_bank_miss.sv    Misses, fills, evictions and bank commands
// ============================================================================

module stc_bank_miss (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Commands
  input  logic             ctl_flush,
  input  logic             ctl_clear,
  input  logic             ctl_bist,
  output logic             ctl_done,
  input  logic             pipe_idle,
  output logic             front_enable,

  // Stage B allocation
  input  logic             block_valid,
  input  logic             allocate,
  input  logic [11:0]      block_tile,
  input  logic [1:0]       victim_way,
  input  logic [6:0]       victim_tag,
  input  logic             victim_dirty,
  output logic [3:0]       filling_way,
  output logic             evict_full,
  output logic             miss_full,

  // Stage P
  output logic             head_hold,

  // Tag access
  output logic             tag_ce,
  output logic             tag_we,
  output logic [4:0]       tag_set,
  input  logic [45:0]      tag_rdata,
  output logic             sweep_start,
  input  logic             sweep_busy,

  // Plane port
  input  logic             write_back,
  input  logic             write_back_next,
  output logic             fill_next,
  output logic             fill_write,
  output logic [6:0]       fill_line,
  output logic [7:0][63:0] fill_line_data,
  output logic             victim_read,
  output logic [6:0]       victim_line,
  input  logic [7:0][63:0] plane_rdata,

  // Table, fill and eviction links
  output logic             tbl_req_valid,
  input  logic             tbl_req_ready,
  output logic [34:0]      tbl_req_data,
  input  logic             tbl_rsp_valid,
  input  logic [8:0]       tbl_rsp_data,
  input  logic             fill_valid,
  input  logic [255:0]     fill_data,
  output logic             fill_credit,
  output logic             evict_valid,
  input  logic             evict_ready,
  output logic [255:0]     evict_data,

  // BIST
  output logic             bist_start,
  input  logic             bist_done
);

  import stc_pkg::TBL_EVICT_NONE;
  import stc_pkg::TBL_EVICT_UNIFORM;
  import stc_pkg::TBL_EVICT_LINE_CLEAR;
  import stc_pkg::TBL_EVICT_LINE;

  localparam int WAY_BITS  = 9;
  localparam int VALID_BIT = 7;
  localparam int DIRTY_BIT = 8;
  localparam int MISSES    = 8;

  typedef enum logic [3:0] {
    IDLE,
    FLUSH_READ,
    FLUSH_CAPTURE,
    FLUSH_WAY,
    FLUSH_NEXT,
    FLUSH_CLEAR,
    FLUSH_DRAIN,
    SWEEP_START,
    SWEEP_WAIT,
    BIST_START,
    BIST_RUN
  } state_t;

  typedef enum logic [1:0] {
    BUFFER_FREE,
    BUFFER_READ,
    BUFFER_CAPTURE,
    BUFFER_BEATS
  } buffer_state_t;

  state_t      state;
  logic        pending_flush;
  logic        pending_clear;
  logic        pending_bist;
  logic        command_pending;
  logic        command_start;
  logic        report_done;
  logic        misses_idle;
  logic [4:0]  flush_set;
  logic [1:0]  flush_way;
  logic [45:0] flush_word;
  logic [6:0]  flush_tag;
  logic        flush_dirty;
  logic        flush_allocate;
  logic        flush_done;

  assign command_pending = pending_flush | pending_clear | pending_bist;
  assign front_enable    = state == IDLE;
  assign command_start   = front_enable & command_pending & pipe_idle & misses_idle;

  // ==========================================================================
  // Allocation
  // ==========================================================================

  // B allocates while the bank runs blocks, the flush walk while it runs a
  // command, so one set of entry inputs serves both.
  logic        new_request;
  logic        new_eviction;
  logic        new_lookup;
  logic [11:0] new_tile;
  logic [6:0]  new_victim_line;
  logic [11:0] new_victim_tile;
  logic        entry_offered;

  assign new_request     = allocate | flush_allocate;
  assign new_eviction    = (allocate & victim_dirty) | flush_allocate;
  assign new_lookup      = front_enable;
  assign new_tile        = front_enable ? block_tile : 12'd0;
  assign new_victim_line = front_enable ? {block_tile[4:0], victim_way} : {flush_set, flush_way};
  assign new_victim_tile = front_enable ? {victim_tag, block_tile[4:0]} : {flush_tag, flush_set};
  assign entry_offered   = block_valid | (state == FLUSH_WAY);

  // ==========================================================================
  // Miss queue
  // ==========================================================================

  // Entries stay in allocation order. Requests leave from the oldest unsent
  // entry, answers land in the oldest unanswered one, and the head leaves
  // with its fill write, or with its request when it has no lookup.
  logic [MISSES-1:0]        miss_valid;
  logic [MISSES-1:0]        miss_ready;
  logic [MISSES-1:0]        miss_answered;
  logic [MISSES-1:0]        miss_lookup;
  logic [MISSES-1:0][6:0]   miss_line;
  logic [MISSES-1:0][34:0]  miss_request;
  logic [MISSES-1:0]        miss_uniform;
  logic [MISSES-1:0][7:0]   miss_value;
  logic [2:0]               miss_head;
  logic [2:0]               miss_send;
  logic [2:0]               miss_answer;
  logic [2:0]               miss_tail;
  logic                     request_sent;
  logic                     request_leaves;
  logic                     head_leaves;
  logic                     head_answered;
  logic                     head_ready;
  logic                     head_uniform;
  logic [7:0]               head_value;
  logic [1:0]               fill_full;
  logic                     fill_out;
  logic                     capture;
  logic                     capture_buffer;
  logic [2:0]               capture_slot;
  logic [1:0]               capture_evict;
  logic [7:0]               capture_value;

  assign miss_full     = &miss_valid;
  assign tbl_req_valid = miss_ready[miss_send];
  assign tbl_req_data  = miss_request[miss_send];
  assign request_sent  = tbl_req_valid & tbl_req_ready;

  // An entry without a lookup is the head when it is sent, since the flush
  // walk starts on an empty queue and sends in order
  assign request_leaves = request_sent & ~miss_lookup[miss_send];
  assign head_leaves    = fill_write | request_leaves;

  assign head_uniform  = miss_uniform[miss_head];
  assign head_value    = miss_value[miss_head];
  assign head_answered = miss_valid[miss_head] & miss_answered[miss_head];
  assign head_ready    = head_answered & (head_uniform | fill_full[fill_out]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_head   <= '0;
      miss_send   <= '0;
      miss_answer <= '0;
      miss_tail   <= '0;
    end else begin
      if (new_request) begin
        miss_tail <= miss_tail + 3'd1;
      end
      if (request_sent) begin
        miss_send <= miss_send + 3'd1;
      end
      if (tbl_rsp_valid | request_leaves) begin
        miss_answer <= miss_answer + 3'd1;
      end
      if (head_leaves) begin
        miss_head <= miss_head + 3'd1;
      end
    end
  end

  for (genvar i = 0; i < MISSES; i++) begin : g_miss
    logic fields_clk;
    logic evict_clk;
    logic answer_clk;
    logic fields_load;
    logic capture_here;
    logic [23:0] tiles;
    logic        lookup;
    logic [6:0]  line;
    logic [1:0]  evict;
    logic [7:0]  value;
    logic        uniform;
    logic [7:0]  answer;

    assign fields_load  = entry_offered & ~miss_full & (miss_tail == 3'(i));
    assign capture_here = capture & (capture_slot == 3'(i));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        miss_valid[i]    <= 1'b0;
        miss_ready[i]    <= 1'b0;
        miss_answered[i] <= 1'b0;
      end else begin
        if (head_leaves & (miss_head == 3'(i))) begin
          miss_valid[i]    <= 1'b0;
          miss_answered[i] <= 1'b0;
        end else if (new_request & (miss_tail == 3'(i))) begin
          miss_valid[i] <= 1'b1;
        end else if (tbl_rsp_valid & (miss_answer == 3'(i))) begin
          miss_answered[i] <= 1'b1;
        end
        if (request_sent & (miss_send == 3'(i))) begin
          miss_ready[i] <= 1'b0;
        end else if (new_request & (miss_tail == 3'(i))) begin
          miss_ready[i] <= ~new_eviction;
        end else if (capture_here) begin
          miss_ready[i] <= 1'b1;
        end
      end
    end

    // Loaded in every cycle of B, so the fields stand at the allocation
    stc_clock_gate u_fields_gate (
      .clk       (clk),
      .enable    (fields_load),
      .scan_en   (scan_en),
      .gated_clk (fields_clk)
    );

    always_ff @(posedge fields_clk) begin
      tiles  <= {new_victim_tile, new_tile};
      lookup <= new_lookup;
      line   <= new_victim_line;
    end

    assign miss_lookup[i] = lookup;
    assign miss_line[i]   = line;

    // The eviction part is none at the allocation and set once the victim
    // has been read
    stc_clock_gate u_evict_gate (
      .clk       (clk),
      .enable    (fields_load | capture_here),
      .scan_en   (scan_en),
      .gated_clk (evict_clk)
    );

    always_ff @(posedge evict_clk) begin
      if (capture_here) begin
        evict <= capture_evict;
        value <= capture_value;
      end else begin
        evict <= TBL_EVICT_NONE;
        value <= 8'd0;
      end
    end

    assign miss_request[i] = {lookup, evict, value, tiles};

    stc_clock_gate u_answer_gate (
      .clk       (clk),
      .enable    (tbl_rsp_valid & (miss_answer == 3'(i))),
      .scan_en   (scan_en),
      .gated_clk (answer_clk)
    );

    always_ff @(posedge answer_clk) begin
      uniform <= tbl_rsp_data[8];
      answer  <= tbl_rsp_data[7:0];
    end

    assign miss_uniform[i] = uniform;
    assign miss_value[i]   = answer;
  end

  // Lines of B's set being filled
  always_comb begin
    filling_way = '0;
    for (int i = 0; i < MISSES; i++) begin
      for (int w = 0; w < 4; w++) begin
        if (miss_valid[i] && miss_line[i] == {block_tile[4:0], 2'(w)}) begin
          filling_way[w] = 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Fill buffers and fill write
  // ==========================================================================

  logic                      fill_in;
  logic                      fill_beat;
  logic [1:0][1:0][255:0]    fill_store;

  // The fill write is announced a cycle ahead for the registered plane
  // enables, and never meets a write-back from E
  assign fill_next = head_ready & ~fill_write & ~write_back_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_write  <= 1'b0;
      fill_credit <= 1'b0;
      fill_in     <= 1'b0;
      fill_beat   <= 1'b0;
      fill_out    <= 1'b0;
      fill_full   <= '0;
    end else begin
      fill_write  <= fill_next;
      fill_credit <= fill_write & ~head_uniform;
      if (fill_valid) begin
        fill_beat <= ~fill_beat;
        if (fill_beat) begin
          fill_in <= ~fill_in;
        end
      end
      for (int b = 0; b < 2; b++) begin
        if (fill_valid & fill_beat & (fill_in == 1'(b))) begin
          fill_full[b] <= 1'b1;
        end else if (fill_write & ~head_uniform & (fill_out == 1'(b))) begin
          fill_full[b] <= 1'b0;
        end
      end
      if (fill_write & ~head_uniform) begin
        fill_out <= ~fill_out;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_fill_buffer
    for (genvar h = 0; h < 2; h++) begin : g_beat
      logic         beat_clk;
      logic [255:0] beat;

      stc_clock_gate u_gate (
        .clk       (clk),
        .enable    (fill_valid & (fill_in == 1'(b)) & (fill_beat == 1'(h))),
        .scan_en   (scan_en),
        .gated_clk (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        beat <= fill_data;
      end

      assign fill_store[b][h] = beat;
    end
  end

  // Byte j of beat h holds pixel 32h + j, bit k of the byte plane k
  assign fill_line = miss_line[miss_head];

  logic [1:0][255:0] fill_beats;

  assign fill_beats = fill_store[fill_out];

  for (genvar k = 0; k < 8; k++) begin : g_fill_plane
    for (genvar p = 0; p < 64; p++) begin : g_fill_pixel
      assign fill_line_data[k][p] = head_uniform ? head_value[k] : fill_beats[p / 32][8 * (p % 32) + k];
    end
  end

  // ==========================================================================
  // Line table flags
  // ==========================================================================

  // The tile's uniform flag as the table answered at the fill
  logic [127:0] table_flag;
  logic         flags_clear;

  assign flags_clear = sweep_start | flush_done;

  for (genvar n = 0; n < 128; n++) begin : g_flag
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        table_flag[n] <= 1'b0;
      end else if (flags_clear) begin
        table_flag[n] <= 1'b0;
      end else if (fill_write & (fill_line == 7'(n))) begin
        table_flag[n] <= head_uniform;
      end
    end
  end

  // ==========================================================================
  // Eviction buffers
  // ==========================================================================

  buffer_state_t [1:0]          buffer_state;
  logic [1:0][6:0]              buffer_line;
  logic [1:0][2:0]              buffer_slot;
  logic [1:0][7:0][63:0]        buffer_data;
  logic [1:0]                   buffer_free;
  logic [1:0]                   buffer_read;
  logic [1:0]                   buffer_beats;
  logic                         buffer_older;
  logic                         buffer_new;
  logic                         read_buffer;
  logic                         out_buffer;
  logic                         out_beat;
  logic                         beat_taken;
  logic [7:0]                   plane_uniform;
  logic                         victim_uniform;
  logic                         victim_flag;

  for (genvar b = 0; b < 2; b++) begin : g_buffer_state
    assign buffer_free[b]  = buffer_state[b] == BUFFER_FREE;
    assign buffer_read[b]  = buffer_state[b] == BUFFER_READ;
    assign buffer_beats[b] = buffer_state[b] == BUFFER_BEATS;
  end

  // Buffers are read and drained in allocation order. The older one goes
  // first when both wait, which it does whenever both are in use.
  assign evict_full  = ~|buffer_free;
  assign buffer_new  = ~buffer_free[0];
  assign read_buffer = (&buffer_read) ? buffer_older : buffer_read[1];
  assign out_buffer  = (&buffer_beats) ? buffer_older : buffer_beats[1];
  assign misses_idle = ~|miss_valid & (&buffer_free);

  // The victim read waits for the write-back in E and for the fill write
  assign victim_read = |buffer_read & ~write_back & ~fill_write;
  assign victim_line = buffer_line[read_buffer];
  assign head_hold   = head_ready | (|buffer_read);

  assign evict_valid = |buffer_beats;
  assign beat_taken  = evict_valid & evict_ready;

  // Each step moves a buffer out of the state that the step serves, so no
  // two steps meet on one buffer
  buffer_state_t [1:0] buffer_next;
  logic [1:0]          beats_next;
  logic                older_next;
  logic                out_buffer_next;
  logic                out_beat_next;

  for (genvar b = 0; b < 2; b++) begin : g_buffer_step
    always_comb begin
      if (new_eviction & (buffer_new == 1'(b))) begin
        buffer_next[b] = BUFFER_READ;
      end else if (victim_read & (read_buffer == 1'(b))) begin
        buffer_next[b] = BUFFER_CAPTURE;
      end else if (capture & (capture_buffer == 1'(b))) begin
        buffer_next[b] = victim_uniform ? BUFFER_FREE : BUFFER_BEATS;
      end else if (beat_taken & out_beat & (out_buffer == 1'(b))) begin
        buffer_next[b] = BUFFER_FREE;
      end else begin
        buffer_next[b] = buffer_state[b];
      end
    end

    // An allocation never leads to beats, so the output select does not
    // wait for B's compare
    assign beats_next[b] = (capture & (capture_buffer == 1'(b)) & ~victim_uniform) |
                           (buffer_beats[b] & ~(beat_taken & out_beat & (out_buffer == 1'(b))));
  end

  assign older_next      = new_eviction ? ~buffer_new : buffer_older;
  assign out_beat_next   = beat_taken ? ~out_beat : out_beat;
  assign out_buffer_next = (&beats_next) ? buffer_older : beats_next[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_state   <= {BUFFER_FREE, BUFFER_FREE};
      buffer_older   <= 1'b0;
      capture        <= 1'b0;
      capture_buffer <= 1'b0;
      out_beat       <= 1'b0;
    end else begin
      buffer_state   <= buffer_next;
      buffer_older   <= older_next;
      capture        <= victim_read;
      capture_buffer <= read_buffer;
      out_beat       <= out_beat_next;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic            line_clk;
    logic            data_clk;
    logic [6:0]      line;
    logic [2:0]      slot;
    logic [7:0][63:0] data;

    stc_clock_gate u_line_gate (
      .clk       (clk),
      .enable    (entry_offered & buffer_free[b] & (buffer_new == 1'(b))),
      .scan_en   (scan_en),
      .gated_clk (line_clk)
    );

    always_ff @(posedge line_clk) begin
      line <= new_victim_line;
      slot <= miss_tail;
    end

    assign buffer_line[b] = line;
    assign buffer_slot[b] = slot;

    stc_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (capture & (capture_buffer == 1'(b))),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= plane_rdata;
    end

    assign buffer_data[b] = data;
  end

  // Uniform compare on the read data as it is captured
  for (genvar k = 0; k < 8; k++) begin : g_uniform
    assign plane_uniform[k] = (&plane_rdata[k]) | ~(|plane_rdata[k]);
    assign capture_value[k] = plane_rdata[k][0];
  end

  assign victim_uniform = &plane_uniform;
  assign victim_flag    = table_flag[buffer_line[capture_buffer]];
  assign capture_slot   = buffer_slot[capture_buffer];
  assign capture_evict  = victim_uniform ? TBL_EVICT_UNIFORM    :
                          victim_flag    ? TBL_EVICT_LINE_CLEAR :
                                           TBL_EVICT_LINE;

  // Eviction data
  // The bus leaves the bank, so its buffer and beat select is registered, one
  // copy for each 32 bits of the beat, and loads each copy's bits only.
  logic [3:0] pick_next;

  assign pick_next[0] = |beats_next & ~out_buffer_next & ~out_beat_next;
  assign pick_next[1] = |beats_next & ~out_buffer_next & out_beat_next;
  assign pick_next[2] = |beats_next & out_buffer_next & ~out_beat_next;
  assign pick_next[3] = |beats_next & out_buffer_next & out_beat_next;

  for (genvar g = 0; g < 8; g++) begin : g_evict_group
    logic [3:0] pick;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pick <= '0;
      end else begin
        pick <= pick_next;
      end
    end

    // Byte j of beat h is pixel 32h + j
    for (genvar j = 4 * g; j < 4 * g + 4; j++) begin : g_byte
      for (genvar k = 0; k < 8; k++) begin : g_bit
        logic [3:0] sources;

        assign sources = {buffer_data[1][k][32 + j], buffer_data[1][k][j],
                          buffer_data[0][k][32 + j], buffer_data[0][k][j]};

        assign evict_data[8*j + k] = |(pick & sources);
      end
    end
  end

  // ==========================================================================
  // Commands
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_flush <= 1'b0;
      pending_clear <= 1'b0;
      pending_bist  <= 1'b0;
    end else if (command_start) begin
      pending_flush <= 1'b0;
      pending_clear <= 1'b0;
      pending_bist  <= 1'b0;
    end else begin
      pending_flush <= pending_flush | ctl_flush;
      pending_clear <= pending_clear | ctl_clear;
      pending_bist  <= pending_bist | ctl_bist;
    end
  end

  // Flush way fields at constant positions
  always_comb begin
    flush_tag   = '0;
    flush_dirty = 1'b0;
    for (int w = 0; w < 4; w++) begin
      if (flush_way == 2'(w)) begin
        flush_tag   = flush_word[WAY_BITS*w +: 7];
        flush_dirty = flush_word[WAY_BITS*w + VALID_BIT] & flush_word[WAY_BITS*w + DIRTY_BIT];
      end
    end
  end

  assign flush_allocate = (state == FLUSH_WAY) & flush_dirty & ~evict_full & ~miss_full;
  assign flush_done     = (state == FLUSH_DRAIN) & misses_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= SWEEP_WAIT;
      report_done <= 1'b0;
      flush_set   <= 5'd0;
      flush_way   <= 2'd0;
      flush_word  <= '0;
      ctl_done    <= 1'b0;
    end else begin
      ctl_done <= 1'b0;

      case (state)

        IDLE: begin
          if (command_start) begin
            if (pending_flush) begin
              flush_set <= 5'd0;
              state     <= FLUSH_READ;
            end else if (pending_clear) begin
              state <= SWEEP_START;
            end else begin
              state <= BIST_START;
            end
          end
        end

        // Flush walk: every valid dirty way goes to an eviction buffer with
        // a request that has no lookup, then the set's word is cleared
        FLUSH_READ: begin
          state <= FLUSH_CAPTURE;
        end

        FLUSH_CAPTURE: begin
          flush_word <= tag_rdata;
          flush_way  <= 2'd0;
          state      <= FLUSH_WAY;
        end

        FLUSH_WAY: begin
          if (!flush_dirty || flush_allocate) begin
            state <= FLUSH_NEXT;
          end
        end

        FLUSH_NEXT: begin
          flush_way <= flush_way + 2'd1;
          if (&flush_way) begin
            state <= FLUSH_CLEAR;
          end else begin
            state <= FLUSH_WAY;
          end
        end

        FLUSH_CLEAR: begin
          flush_set <= flush_set + 5'd1;
          if (&flush_set) begin
            state <= FLUSH_DRAIN;
          end else begin
            state <= FLUSH_READ;
          end
        end

        FLUSH_DRAIN: begin
          if (misses_idle) begin
            ctl_done <= 1'b1;
            state    <= IDLE;
          end
        end

        // Clear, BIST and the sweep after reset
        SWEEP_START: begin
          report_done <= 1'b1;
          state       <= SWEEP_WAIT;
        end

        SWEEP_WAIT: begin
          if (!sweep_busy) begin
            report_done <= 1'b0;
            ctl_done    <= report_done;
            state       <= IDLE;
          end
        end

        BIST_START: begin
          state <= BIST_RUN;
        end

        BIST_RUN: begin
          if (bist_done) begin
            state <= SWEEP_START;
          end
        end

        default: begin
          state <= IDLE;
        end

      endcase
    end
  end

  assign sweep_start = state == SWEEP_START;
  assign bist_start  = state == BIST_START;

  assign tag_ce  = (state == FLUSH_READ) | (state == FLUSH_CLEAR);
  assign tag_we  = state == FLUSH_CLEAR;
  assign tag_set = flush_set;

endmodule
