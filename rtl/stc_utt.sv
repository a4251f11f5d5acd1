// ============================================================================
// stc_utt.sv          Uniform-tile table, depth-clear states and walks
// ============================================================================

module stc_utt
  import stc_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_sync_n,
  input  logic                         scan_en,
  input  logic                         open,

  // Walks
  input  logic                         walk_sweep,
  input  logic                         walk_clear,
  input  logic                         walk_flush,
  input  logic [7:0]                   clear_stencil,
  input  logic [2:0]                   clear_depth,
  output logic                         walk_done,
  output logic                         idle,

  // Bank table links
  input  logic [3:0]                   tbl_req_valid,
  output logic [3:0]                   tbl_req_ready,
  input  logic [3:0][TBL_REQ_BITS-1:0] tbl_req_data,
  output logic [3:0]                   tbl_rsp_valid,
  output logic [TBL_RSP_BITS-1:0]      tbl_rsp_data,

  // Depth port
  input  logic                         dep_req_valid,
  output logic                         dep_req_ready,
  input  logic [15:0]                  dep_req_data,
  output logic                         dep_rsp_valid,
  input  logic                         dep_rsp_ready,
  output logic [2:0]                   dep_rsp_data,

  // AXI write and read queues
  output logic                         write_push,
  output logic [13:0]                  write_tile,
  output logic                         write_uniform,
  output logic [7:0]                   write_value,
  input  logic [5:0]                   write_free,
  input  logic [2:0]                   uniform_free,
  output logic                         read_push,
  output logic [13:0]                  read_tile,
  input  logic [5:0]                   read_free,

  // BIST
  input  logic                         bist_select,
  input  logic [10:0]                  bist_addr,
  input  logic                         bist_ce,
  input  logic                         bist_we,
  input  logic                         bist_pattern,
  input  logic                         bist_check,
  input  logic                         bist_expect,
  output logic [1:0]                   bist_mismatch
);

  localparam int WORD_BITS   = 39;
  localparam int FIELD_BITS  = 9;
  localparam int DEPTH_LSB   = 36;
  localparam int SOURCES     = 5;
  localparam int DEPTH_SRC   = 4;

  // Miss request fields
  localparam int LINK_LOOKUP     = 34;
  localparam int LINK_EVICT_LSB  = 32;
  localparam int LINK_VALUE_LSB  = 24;
  localparam int LINK_VICTIM_LSB = 12;
  localparam int LINK_TILE_LSB   = 0;

  // Operation kinds
  localparam logic [2:0] KIND_NONE          = 3'd0;
  localparam logic [2:0] KIND_LOOKUP        = 3'd1;
  localparam logic [2:0] KIND_EVICT_UNIFORM = 3'd2;
  localparam logic [2:0] KIND_EVICT_CLEAR   = 3'd3;
  localparam logic [2:0] KIND_DEPTH_READ    = 3'd4;
  localparam logic [2:0] KIND_DEPTH_WRITE   = 3'd5;
  localparam logic [2:0] KIND_FLUSH         = 3'd6;

  typedef struct packed {
    logic [2:0]  kind;
    logic [11:0] group;
    logic [1:0]  field;
    logic [7:0]  value;
  } op_t;

  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_WRITE,
    WALK_FLUSH,
    WALK_DRAIN
  } walk_state_t;

  function automatic logic changes_word(input logic [2:0] kind);
    return (kind == KIND_EVICT_UNIFORM) || (kind == KIND_EVICT_CLEAR)
        || (kind == KIND_DEPTH_WRITE) || (kind == KIND_FLUSH);
  endfunction

  function automatic logic is_depth(input logic [2:0] kind);
    return (kind == KIND_DEPTH_READ) || (kind == KIND_DEPTH_WRITE);
  endfunction

  // --------------------------------------------------------------------------
  // Local reset
  // --------------------------------------------------------------------------

  // The unit's copy of the distribution register. The depth port's ready and
  // valid registers also clear from the synchronizer one cycle ahead, so that
  // the port is closed in the cycle in which the unit is reset.
  logic rst_n;
  logic port_clear;

  always_ff @(posedge clk) begin
    rst_n <= reset_sync_n;
  end

  assign port_clear = !rst_n | !reset_sync_n;

  // --------------------------------------------------------------------------
  // Pipeline registers
  // --------------------------------------------------------------------------

  // Stage 1 reads the macro, stage 2 merges its read data into the new word,
  // and stage 3 writes it back.
  logic                    s1_valid_q;
  op_t                     s1_op_q;
  logic                    s2_valid_q;
  op_t                     s2_op_q;
  logic                    s3_write_q;
  logic [13:0]             s3_tile_q;
  logic [WORD_BITS-1:0]    s3_word_q;

  logic                    tbl_rsp_valid_any;
  logic [3:0]              tbl_rsp_valid_q;
  logic [TBL_RSP_BITS-1:0] tbl_rsp_data_q;
  logic                    dep_rsp_valid_q;
  logic [2:0]              dep_rsp_data_q;
  logic                    dep_spare_valid_q;
  logic [2:0]              dep_spare_data_q;
  logic                    flush_push_q;
  logic [7:0]              flush_value_q;
  logic                    read_push_q;

  // --------------------------------------------------------------------------
  // Input buffers
  // --------------------------------------------------------------------------

  logic [SOURCES-1:0]      source_valid;
  logic [SOURCES-1:0]      source_last;
  logic [SOURCES-1:0]      source_pop;
  logic [SOURCES-1:0]      grant;
  op_t  [SOURCES-1:0]      source_op;
  logic [3:0]              source_write;
  logic [3:0][11:0]        source_victim;

  for (genvar source = 0; source < SOURCES; source++) begin : g_source

    localparam int BITS = (source == DEPTH_SRC) ? 16 : TBL_REQ_BITS;

    logic            in_valid;
    logic [BITS-1:0] in_data;
    logic            allowed;
    logic            ready_clear;
    logic            ready_q;
    logic            accept;
    logic            head_valid_q;
    logic            tail_valid_q;
    logic [BITS-1:0] head_q;
    logic [BITS-1:0] tail_q;
    logic            head_take_tail;
    logic            head_take_input;
    logic            tail_take_input;
    logic            head_valid_next;
    logic            tail_valid_next;
    logic            head_clk;
    logic            tail_clk;
    op_t             op;

    if (source == DEPTH_SRC) begin : g_depth
      assign in_valid      = dep_req_valid;
      assign in_data       = dep_req_data;
      assign allowed       = open;
      assign ready_clear   = port_clear;
      assign dep_req_ready = ready_q;

      // Depth request: [15] write, [14:12] state, [11:0] group
      assign op.kind             = head_q[15] ? KIND_DEPTH_WRITE : KIND_DEPTH_READ;
      assign op.group            = head_q[11:0];
      assign op.field            = 2'd0;
      assign op.value            = {5'd0, head_q[14:12]};
      assign source_last[source] = 1'b1;
    end else begin : g_bank
      logic       lookup;
      logic [1:0] evict;
      logic       table_evict;
      logic       evict_first;
      logic       phase_q;

      assign in_valid              = tbl_req_valid[source];
      assign in_data               = tbl_req_data[source];
      assign allowed               = 1'b1;
      assign ready_clear           = !rst_n;
      assign tbl_req_ready[source] = ready_q;

      // A request whose eviction part changes the table is two operations,
      // the eviction first. The phase bit marks its eviction as done.
      assign lookup      = head_q[LINK_LOOKUP];
      assign evict       = head_q[LINK_EVICT_LSB +: 2];
      assign table_evict = (evict == TBL_EVICT_UNIFORM) | (evict == TBL_EVICT_LINE_CLEAR);
      assign evict_first = table_evict & !phase_q;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          phase_q <= 1'b0;
        end else if (grant[source]) begin
          phase_q <= !source_last[source];
        end
      end

      always_comb begin
        op.group = head_q[LINK_TILE_LSB +: 12];
        op.field = 2'(source);
        op.value = head_q[LINK_VALUE_LSB +: 8];
        if (evict_first) begin
          op.kind  = (evict == TBL_EVICT_UNIFORM) ? KIND_EVICT_UNIFORM : KIND_EVICT_CLEAR;
          op.group = head_q[LINK_VICTIM_LSB +: 12];
        end else if (lookup) begin
          op.kind  = KIND_LOOKUP;
        end else begin
          op.kind  = KIND_NONE;
        end
      end

      // The L2 write of an eviction goes with its first operation
      assign source_last[source]   = !evict_first | !lookup;
      assign source_write[source]  = evict_first ? (evict == TBL_EVICT_LINE_CLEAR) : (evict == TBL_EVICT_LINE);
      assign source_victim[source] = head_q[LINK_VICTIM_LSB +: 12];
    end

    assign accept          = in_valid & ready_q;
    assign head_take_tail  = (source_pop[source] | !head_valid_q) & tail_valid_q;
    assign head_take_input = (source_pop[source] | !head_valid_q) & !tail_valid_q & accept;
    assign tail_take_input = accept & !head_take_input;
    assign head_valid_next = head_take_tail | head_take_input | (head_valid_q & !source_pop[source]);
    assign tail_valid_next = tail_take_input | (tail_valid_q & !head_take_tail);

    always_ff @(posedge clk) begin
      if (ready_clear) begin
        ready_q <= 1'b0;
      end else begin
        ready_q <= allowed & !(head_valid_next & tail_valid_next);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid_q <= 1'b0;
        tail_valid_q <= 1'b0;
      end else begin
        head_valid_q <= head_valid_next;
        tail_valid_q <= tail_valid_next;
      end
    end

    stc_clock_gate u_head_gate (
      .clk       (clk),
      .enable    (head_take_tail | head_take_input),
      .scan_en   (scan_en),
      .gated_clk (head_clk)
    );

    // The head takes the tail whenever it holds a request, so the issue
    // grant reaches only the enables and not the data selects.
    always_ff @(posedge head_clk) begin
      head_q <= tail_valid_q ? tail_q : in_data;
    end

    stc_clock_gate u_tail_gate (
      .clk       (clk),
      .enable    (tail_take_input),
      .scan_en   (scan_en),
      .gated_clk (tail_clk)
    );

    always_ff @(posedge tail_clk) begin
      tail_q <= in_data;
    end

    assign source_valid[source] = head_valid_q;
    assign source_op[source]    = op;
    assign source_pop[source]   = grant[source] & source_last[source];

  end

  // --------------------------------------------------------------------------
  // Walks
  // --------------------------------------------------------------------------

  walk_state_t           walk_state_q;
  logic [10:0]           walk_addr_q;
  logic [WORD_BITS-1:0]  walk_word_q;
  logic [13:0]           flush_count_q;
  logic                  walk_done_q;
  logic                  walk_write;
  logic                  flush_active;
  logic                  flush_grant;
  logic                  pipeline_empty;
  op_t                   flush_op;

  assign walk_write     = walk_state_q == WALK_WRITE;
  assign flush_active   = walk_state_q == WALK_FLUSH;
  assign pipeline_empty = !s1_valid_q & !s2_valid_q & !s3_write_q & !flush_push_q & !read_push_q
                          & !tbl_rsp_valid_any;

  // Flush order: group inner, so that consecutive operations alternate macros
  assign flush_op.kind  = KIND_FLUSH;
  assign flush_op.group = flush_count_q[11:0];
  assign flush_op.field = flush_count_q[13:12];
  assign flush_op.value = 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_state_q  <= WALK_IDLE;
      walk_addr_q   <= '0;
      flush_count_q <= '0;
      walk_done_q   <= 1'b0;
    end else begin
      walk_done_q <= 1'b0;
      case (walk_state_q)
        WALK_IDLE: begin
          walk_addr_q   <= '0;
          flush_count_q <= '0;
          if (walk_sweep || walk_clear) begin
            walk_state_q <= WALK_WRITE;
          end else if (walk_flush) begin
            walk_state_q <= WALK_FLUSH;
          end
        end
        WALK_WRITE: begin
          walk_addr_q <= walk_addr_q + 1'b1;
          if (&walk_addr_q) begin
            walk_state_q <= WALK_IDLE;
            walk_done_q  <= 1'b1;
          end
        end
        WALK_FLUSH: begin
          if (flush_grant) begin
            flush_count_q <= flush_count_q + 1'b1;
            if (&flush_count_q) begin
              walk_state_q <= WALK_DRAIN;
            end
          end
        end
        default: begin
          if (pipeline_empty) begin
            walk_state_q <= WALK_IDLE;
            walk_done_q  <= 1'b1;
          end
        end
      endcase
    end
  end

  // A sweep writes every tile non-uniform with depth state 0, and a clear
  // writes every tile uniform with the clear value and its depth state.
  always_ff @(posedge clk) begin
    if (walk_state_q == WALK_IDLE && (walk_sweep || walk_clear)) begin
      walk_word_q <= walk_clear ? {clear_depth, {4{1'b1, clear_stencil}}} : '0;
    end
  end

  assign walk_done = walk_done_q;

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------

  logic [5:0]            reads_ahead;
  logic [5:0]            writes_ahead;
  logic [2:0]            uniforms_ahead;
  logic                  read_room;
  logic                  write_room;
  logic                  uniform_room;
  logic [2:0]            depth_held;
  logic                  depth_free;
  logic [SOURCES-1:0]    candidate;
  logic [2:0]            pointer_q;
  logic                  issue;
  op_t                   issue_op;
  logic                  issue_write;
  logic [13:0]           issue_write_tile;
  logic                  s1_flush;
  logic                  s2_flush;

  // An operation reads its word in stage 1 and writes it in stage 3. It
  // waits while the operation in stage 1 is to change the same word, and
  // while the one in stage 2 is to write the same macro in the cycle of
  // this operation's read.
  function automatic logic word_blocked(input logic [2:0] kind, input logic [11:0] group);
    return (kind != KIND_NONE)
         & ((s1_valid_q & changes_word(s1_op_q.kind) & (s1_op_q.group == group))
          | (s2_valid_q & changes_word(s2_op_q.kind) & (s2_op_q.group[0] == group[0])));
  endfunction

  assign s1_flush = s1_valid_q & (s1_op_q.kind == KIND_FLUSH);
  assign s2_flush = s2_valid_q & (s2_op_q.kind == KIND_FLUSH);

  // Queue space is reserved at issue for every operation that may push.
  // The room flags are registered for the next cycle, which keeps the issue
  // select short. They count this cycle's issue, the operations of stages 1
  // and 2 and the push in flight, which the free counts do not hold yet.
  assign reads_ahead    = 6'd1 + 6'(issue & (issue_op.kind == KIND_LOOKUP))
                               + 6'(s1_valid_q & (s1_op_q.kind == KIND_LOOKUP))
                               + 6'(s2_valid_q & (s2_op_q.kind == KIND_LOOKUP))
                               + 6'(read_push_q);
  assign writes_ahead   = 6'd1 + 6'(issue_write) + 6'(flush_grant) + 6'(s1_flush) + 6'(s2_flush)
                               + 6'(flush_push_q);
  assign uniforms_ahead = 3'd1 + 3'(flush_grant) + 3'(s1_flush) + 3'(s2_flush) + 3'(flush_push_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_room    <= 1'b0;
      write_room   <= 1'b0;
      uniform_room <= 1'b0;
    end else begin
      read_room    <= read_free >= reads_ahead;
      write_room   <= write_free >= writes_ahead;
      uniform_room <= uniform_free >= uniforms_ahead;
    end
  end

  // One depth operation at a time, and only with the response register free
  // A depth operation reserves its entry of the two-entry response queue
  // when it is taken, so it waits while the operations of stages 1 and 2
  // and the queue's held responses take both entries.
  assign depth_held = 3'(s1_valid_q & is_depth(s1_op_q.kind)) + 3'(s2_valid_q & is_depth(s2_op_q.kind))
                    + 3'(dep_rsp_valid_q) + 3'(dep_spare_valid_q);
  assign depth_free = depth_held < 3'd2;

  for (genvar source = 0; source < SOURCES; source++) begin : g_candidate
    logic room;
    if (source == DEPTH_SRC) begin : g_depth
      assign room = depth_free;
    end else begin : g_bank
      assign room = ((source_op[source].kind != KIND_LOOKUP) | read_room)
                  & (!source_write[source] | write_room);
    end
    assign candidate[source] = source_valid[source] & (walk_state_q == WALK_IDLE)
                             & !word_blocked(source_op[source].kind, source_op[source].group) & room;
  end

  assign flush_grant = flush_active & !word_blocked(flush_op.kind, flush_op.group) & write_room & uniform_room;

  // Round robin over the four bank links and the depth port
  always_comb begin
    logic       found;
    logic [3:0] index;
    grant = '0;
    found = 1'b0;
    for (int offset = 0; offset < SOURCES; offset++) begin
      index = {1'b0, pointer_q} + 4'(offset);
      if (index >= 4'(SOURCES)) begin
        index = index - 4'(SOURCES);
      end
      if (!found && candidate[index[2:0]]) begin
        grant[index[2:0]] = 1'b1;
        found             = 1'b1;
      end
    end
  end

  assign issue = (|grant) | flush_grant;

  always_comb begin
    issue_op = flush_op;
    for (int source = 0; source < SOURCES; source++) begin
      if (grant[source]) begin
        issue_op = source_op[source];
      end
    end
  end

  // The L2 write of an eviction is queued in the cycle its operation is
  // taken, so it is ahead of the read of any later lookup.
  always_comb begin
    issue_write      = 1'b0;
    issue_write_tile = '0;
    for (int bank = 0; bank < 4; bank++) begin
      issue_write      = issue_write | (grant[bank] & source_write[bank]);
      issue_write_tile = issue_write_tile | ({14{grant[bank]}} & {source_victim[bank], 2'(bank)});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_q <= '0;
    end else begin
      for (int source = 0; source < SOURCES; source++) begin
        if (grant[source]) begin
          pointer_q <= (source == SOURCES - 1) ? 3'd0 : 3'(source + 1);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stages 1 and 2
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
      s2_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= issue & (issue_op.kind != KIND_NONE);
      s2_valid_q <= s1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      s1_op_q <= issue_op;
    end
    if (s1_valid_q) begin
      s2_op_q <= s1_op_q;
    end
  end

  // --------------------------------------------------------------------------
  // Merge
  // --------------------------------------------------------------------------

  logic [1:0][WORD_BITS-1:0] macro_rdata;
  logic [WORD_BITS-1:0]      old_word;
  logic [FIELD_BITS-1:0]     old_field;
  logic                      old_uniform;
  logic [7:0]                old_value;
  logic [2:0]                old_depth;
  logic [WORD_BITS-1:0]      new_word;
  logic                      word_write;
  logic                      flush_write;
  logic                      tile_read;
  logic                      depth_response;
  logic [13:0]               s2_tile;
  logic                      merge_clk;

  assign old_word    = macro_rdata[s2_op_q.group[0]];
  assign old_field   = old_word[FIELD_BITS * s2_op_q.field +: FIELD_BITS];
  assign old_uniform = old_field[8];
  assign old_value   = old_field[7:0];
  assign old_depth   = old_word[DEPTH_LSB +: 3];
  assign s2_tile     = {s2_op_q.group, s2_op_q.field};

  // Each field is written at constant bit positions, because Yosys writes
  // a variable-base part-select back as a select at a negative offset,
  // which Verilator reads wrongly.
  always_comb begin
    new_word       = old_word;
    word_write     = 1'b0;
    flush_write    = 1'b0;
    tile_read      = 1'b0;
    depth_response = 1'b0;
    case (s2_op_q.kind)
      KIND_LOOKUP: begin
        tile_read = !old_uniform;
      end
      KIND_EVICT_UNIFORM: begin
        for (int field = 0; field < 4; field++) begin
          if (s2_op_q.field == 2'(field)) begin
            new_word[FIELD_BITS * field +: FIELD_BITS] = {1'b1, s2_op_q.value};
          end
        end
        word_write = 1'b1;
      end
      KIND_EVICT_CLEAR: begin
        for (int field = 0; field < 4; field++) begin
          if (s2_op_q.field == 2'(field)) begin
            new_word[FIELD_BITS * field + 8] = 1'b0;
          end
        end
        word_write = 1'b1;
      end
      KIND_DEPTH_READ: begin
        depth_response = 1'b1;
      end
      KIND_DEPTH_WRITE: begin
        new_word[DEPTH_LSB +: 3] = s2_op_q.value[2:0];
        word_write     = 1'b1;
        depth_response = 1'b1;
      end
      KIND_FLUSH: begin
        for (int field = 0; field < 4; field++) begin
          if (s2_op_q.field == 2'(field)) begin
            new_word[FIELD_BITS * field + 8] = 1'b0;
          end
        end
        word_write  = old_uniform;
        flush_write = old_uniform;
      end
      default: begin
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Stage 3 and responses
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_write_q      <= 1'b0;
      tbl_rsp_valid_q <= '0;
      flush_push_q    <= 1'b0;
      read_push_q     <= 1'b0;
    end else begin
      s3_write_q   <= s2_valid_q & word_write;
      flush_push_q <= s2_valid_q & flush_write;
      read_push_q  <= s2_valid_q & tile_read;
      for (int bank = 0; bank < 4; bank++) begin
        tbl_rsp_valid_q[bank] <= s2_valid_q & (s2_op_q.kind == KIND_LOOKUP) & (s2_op_q.field == 2'(bank));
      end
    end
  end

  // Depth response register and spare
  logic       depth_push;
  logic [2:0] depth_state;
  logic       dep_pop;
  logic       dep_free;
  logic       dep_load;
  logic       dep_spare_load;
  logic       dep_clk;
  logic       dep_spare_clk;

  assign depth_push     = s2_valid_q & depth_response;
  assign depth_state    = (s2_op_q.kind == KIND_DEPTH_WRITE) ? s2_op_q.value[2:0] : old_depth;
  assign dep_pop        = dep_rsp_valid_q & dep_rsp_ready;
  assign dep_free       = dep_pop | !dep_rsp_valid_q;
  assign dep_load       = dep_free & (dep_spare_valid_q | depth_push);
  assign dep_spare_load = depth_push & (dep_spare_valid_q | !dep_free);

  always_ff @(posedge clk) begin
    if (port_clear) begin
      dep_rsp_valid_q <= 1'b0;
    end else begin
      dep_rsp_valid_q <= dep_load | !dep_free;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dep_spare_valid_q <= 1'b0;
    end else begin
      dep_spare_valid_q <= dep_spare_load | (dep_spare_valid_q & !dep_free);
    end
  end

  stc_clock_gate u_dep_gate (
    .clk       (clk),
    .enable    (dep_load),
    .scan_en   (scan_en),
    .gated_clk (dep_clk)
  );

  always_ff @(posedge dep_clk) begin
    dep_rsp_data_q <= dep_spare_valid_q ? dep_spare_data_q : depth_state;
  end

  stc_clock_gate u_dep_spare_gate (
    .clk       (clk),
    .enable    (dep_spare_load),
    .scan_en   (scan_en),
    .gated_clk (dep_spare_clk)
  );

  always_ff @(posedge dep_spare_clk) begin
    dep_spare_data_q <= depth_state;
  end


  // Read data is unknown outside the cycle after a read, so the merged
  // results load only behind a valid stage 2.
  stc_clock_gate u_merge_gate (
    .clk       (clk),
    .enable    (s2_valid_q),
    .scan_en   (scan_en),
    .gated_clk (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    s3_word_q     <= new_word;
    s3_tile_q     <= s2_tile;
    flush_value_q <= old_value;
  end

  always_ff @(posedge clk) begin
    if (s2_valid_q && s2_op_q.kind == KIND_LOOKUP) begin
      tbl_rsp_data_q <= {old_uniform, old_value};
    end
  end

  // Bank evictions push at issue and flush walk lines from stage 3. The walk
  // runs only while every link is empty, so the two never meet.
  assign write_push    = issue_write | flush_push_q;
  assign write_tile    = issue_write_tile | ({14{flush_push_q}} & s3_tile_q);
  assign write_uniform = flush_push_q;
  assign write_value   = flush_value_q;

  assign tbl_rsp_valid_any = |tbl_rsp_valid_q;
  assign tbl_rsp_valid     = tbl_rsp_valid_q;
  assign tbl_rsp_data      = tbl_rsp_data_q;
  assign dep_rsp_valid     = dep_rsp_valid_q;
  assign dep_rsp_data      = dep_rsp_data_q;
  assign read_push         = read_push_q;
  assign read_tile         = s3_tile_q;

  // A request still offered on a link counts too, so that the flush walk
  // never starts ahead of a bank's last eviction. The depth port counts
  // until its ready has fallen, because the port closes one cycle after the
  // sequencer's open level falls and the sequencer sees this level one cycle
  // late, so a request taken in between must already show here.
  assign idle = !(|tbl_req_valid) & !(|source_valid) & pipeline_empty & (walk_state_q == WALK_IDLE)
              & !dep_req_ready;

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  for (genvar macro = 0; macro < 2; macro++) begin : g_macro

    logic                 read;
    logic                 write;
    logic                 ce;
    logic                 we;
    logic [10:0]          addr;
    logic [WORD_BITS-1:0] wdata;

    assign read  = s1_valid_q & (s1_op_q.group[0] == macro);
    assign write = s3_write_q & (s3_tile_q[2] == macro);
    assign ce    = walk_write | read | write;
    assign we    = walk_write | write;
    assign addr  = walk_write ? walk_addr_q : (write ? s3_tile_q[13:3] : s1_op_q.group[11:1]);
    assign wdata = walk_write ? walk_word_q : s3_word_q;

    stc_sram_utt u_table (
      .clk          (clk),
      .ce           (ce),
      .we           (we),
      .addr         (addr),
      .wdata        (wdata),
      .rdata        (macro_rdata[macro]),
      .bist_select  (bist_select),
      .bist_addr    (bist_addr),
      .bist_ce      (bist_ce),
      .bist_we      (bist_we),
      .bist_pattern (bist_pattern),
      .bist_check   (bist_check),
      .bist_expect  (bist_expect),
      .mismatch     (bist_mismatch[macro])
    );

  end

endmodule
