// ============================================================================
// stc_bank_miss.sv    Miss, fill, eviction, flush and command control
// ============================================================================

module stc_bank_miss (
  input  logic            clk,
  input  logic            rst_n,

  // Commands
  input  logic            ctl_flush,
  input  logic            ctl_clear,
  input  logic            ctl_bist,
  output logic            ctl_done,

  // Stage B
  input  logic            block_valid,
  input  logic            hit,
  input  logic [11:0]     block_tile,
  input  logic [45:0]     block_word,
  input  logic            pipe_empty,
  output logic            front_enable,
  output logic            release_block,

  // Tag access
  output logic            tag_ce,
  output logic            tag_we,
  output logic [4:0]      tag_set,
  output logic [45:0]     tag_wdata,
  input  logic [45:0]     tag_rdata,
  output logic            sweep_start,
  input  logic            sweep_busy,

  // Plane access
  output logic            plane_access,
  output logic            plane_read,
  output logic            fill_next,
  output logic [6:0]      plane_line,

  // Line buffer of stage C
  input  logic [7:0][63:0] line,
  output logic            line_load_low,
  output logic            line_load_high,
  output logic            line_fill,
  output logic            line_value,
  output logic [7:0]      fill_value,

  // Table, fill and eviction links
  output logic            tbl_req_valid,
  input  logic            tbl_req_ready,
  output logic [21:0]     tbl_req_data,
  input  logic            tbl_rsp_valid,
  input  logic [8:0]      tbl_rsp_data,
  input  logic            fill_valid,
  output logic            evict_valid,
  input  logic            evict_ready,
  output logic [255:0]    evict_data,

  // BIST
  output logic            bist_start,
  input  logic            bist_done
);

  import stc_pkg::TBL_LOOKUP;
  import stc_pkg::TBL_EVICT_UNIFORM;
  import stc_pkg::TBL_EVICT_LINE;

  localparam int WAY_BITS    = 9;
  localparam int VALID_BIT   = 7;
  localparam int DIRTY_BIT   = 8;
  localparam int POINTER_LSB = 36;

  typedef enum logic [4:0] {
    IDLE,
    DRAIN,
    EVICT_READ,
    EVICT_CAPTURE,
    EVICT_DETECT,
    EVICT_TABLE,
    EVICT_BEATS,
    LOOKUP,
    LOOKUP_WAIT,
    FILL_BEATS,
    FILL_VALUE,
    FILL_WRITE,
    FLUSH_READ,
    FLUSH_CAPTURE,
    FLUSH_WAY,
    FLUSH_NEXT,
    FLUSH_CLEAR,
    SWEEP_START,
    SWEEP_WAIT,
    BIST_START,
    BIST_RUN
  } state_t;

  state_t      state;
  logic        pending_flush;
  logic        pending_clear;
  logic        pending_bist;
  logic        report_done;
  logic        flushing;
  logic [4:0]  flush_set;
  logic [1:0]  flush_way;
  logic [45:0] word;
  logic [11:0] miss_tile;
  logic [6:0]  victim_line;
  logic [11:0] victim_tile;
  logic        victim_dirty;
  logic        uniform;
  logic        beat;
  logic [7:0]  value;

  logic        command_pending;
  logic        command_start;
  logic        miss_start;
  logic [1:0]  block_pointer;
  logic        line_uniform;
  logic [7:0]  line_value_first;
  logic [45:0] fill_word;

  assign command_pending = pending_flush | pending_clear | pending_bist;
  assign front_enable    = (state == IDLE) & ~command_pending;
  assign command_start   = (state == IDLE) & command_pending & ~block_valid & pipe_empty;
  assign miss_start      = front_enable & block_valid & ~hit;
  assign block_pointer   = block_word[POINTER_LSB +: 2];

  // --------------------------------------------------------------------------
  // Uniform detection
  // --------------------------------------------------------------------------

  // A line is uniform when every plane word is all ones or all zeros
  logic [7:0] plane_uniform;

  for (genvar k = 0; k < 8; k++) begin : g_plane
    assign plane_uniform[k]    = (&line[k]) | ~(|line[k]);
    assign line_value_first[k] = line[k][0];
  end

  assign line_uniform = &plane_uniform;

  // --------------------------------------------------------------------------
  // Fill tag word
  // --------------------------------------------------------------------------

  // Each way is written at constant bit positions. Yosys turns a write to a
  // part-select with a variable base into a select at a negative offset,
  // which Verilator reads wrongly in the Verilog that Yosys writes.
  always_comb begin
    fill_word = word;
    for (int w = 0; w < 4; w++) begin
      if (victim_line[1:0] == 2'(w)) begin
        fill_word[WAY_BITS*w +: 7]        = miss_tile[11:5];
        fill_word[WAY_BITS*w + VALID_BIT] = 1'b1;
        fill_word[WAY_BITS*w + DIRTY_BIT] = 1'b0;
      end
    end
    fill_word[POINTER_LSB +: 2] = victim_line[1:0] + 2'd1;
  end

  // --------------------------------------------------------------------------
  // Command requests
  // --------------------------------------------------------------------------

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

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= SWEEP_WAIT;
      report_done   <= 1'b0;
      flushing      <= 1'b0;
      flush_set     <= 5'd0;
      flush_way     <= 2'd0;
      word          <= '0;
      miss_tile     <= '0;
      victim_line   <= '0;
      victim_tile   <= '0;
      victim_dirty  <= 1'b0;
      uniform       <= 1'b0;
      beat          <= 1'b0;
      value         <= '0;
      tbl_req_valid <= 1'b0;
      tbl_req_data  <= '0;
      evict_valid   <= 1'b0;
      ctl_done      <= 1'b0;
    end else begin
      ctl_done <= 1'b0;

      case (state)

        // Idle: start a miss or a command. The block in B is taken in every
        // cycle, so that the capture does not wait for the tag compare.
        IDLE: begin
          word         <= block_word;
          miss_tile    <= block_tile;
          victim_line  <= {block_tile[4:0], block_pointer};
          victim_tile  <= {block_word[WAY_BITS*block_pointer +: 7], block_tile[4:0]};
          victim_dirty <= block_word[WAY_BITS*block_pointer + VALID_BIT] &
                          block_word[WAY_BITS*block_pointer + DIRTY_BIT];
          if (command_start) begin
            if (pending_flush) begin
              flushing  <= 1'b1;
              flush_set <= 5'd0;
              state     <= FLUSH_READ;
            end else if (pending_clear) begin
              state <= SWEEP_START;
            end else begin
              state <= BIST_START;
            end
          end else if (miss_start) begin
            state <= DRAIN;
          end
        end

        // Miss: wait for the blocks ahead to write their lines
        DRAIN: begin
          if (pipe_empty) begin
            if (victim_dirty) begin
              state <= EVICT_READ;
            end else begin
              tbl_req_valid <= 1'b1;
              tbl_req_data  <= {TBL_LOOKUP, 8'd0, miss_tile};
              state         <= LOOKUP;
            end
          end
        end

        // Eviction
        EVICT_READ: begin
          state <= EVICT_CAPTURE;
        end

        EVICT_CAPTURE: begin
          state <= EVICT_DETECT;
        end

        EVICT_DETECT: begin
          uniform       <= line_uniform;
          tbl_req_valid <= 1'b1;
          tbl_req_data  <= {line_uniform ? TBL_EVICT_UNIFORM : TBL_EVICT_LINE, line_value_first, victim_tile};
          state         <= EVICT_TABLE;
        end

        EVICT_TABLE: begin
          if (tbl_req_ready) begin
            tbl_req_valid <= 1'b0;
            if (!uniform) begin
              evict_valid <= 1'b1;
              beat        <= 1'b0;
              state       <= EVICT_BEATS;
            end else if (flushing) begin
              state <= FLUSH_NEXT;
            end else begin
              tbl_req_valid <= 1'b1;
              tbl_req_data  <= {TBL_LOOKUP, 8'd0, miss_tile};
              state         <= LOOKUP;
            end
          end
        end

        EVICT_BEATS: begin
          if (evict_ready) begin
            beat <= 1'b1;
            if (beat) begin
              evict_valid <= 1'b0;
              if (flushing) begin
                state <= FLUSH_NEXT;
              end else begin
                tbl_req_valid <= 1'b1;
                tbl_req_data  <= {TBL_LOOKUP, 8'd0, miss_tile};
                state         <= LOOKUP;
              end
            end
          end
        end

        // Lookup and fill
        LOOKUP: begin
          if (tbl_req_ready) begin
            tbl_req_valid <= 1'b0;
            state         <= LOOKUP_WAIT;
          end
        end

        LOOKUP_WAIT: begin
          if (tbl_rsp_valid) begin
            value <= tbl_rsp_data[7:0];
            beat  <= 1'b0;
            if (tbl_rsp_data[8]) begin
              state <= FILL_VALUE;
            end else begin
              state <= FILL_BEATS;
            end
          end
        end

        FILL_BEATS: begin
          if (fill_valid) begin
            beat <= 1'b1;
            if (beat) begin
              state <= FILL_WRITE;
            end
          end
        end

        FILL_VALUE: begin
          state <= FILL_WRITE;
        end

        FILL_WRITE: begin
          state <= IDLE;
        end

        // Flush walk over every set and way
        FLUSH_READ: begin
          state <= FLUSH_CAPTURE;
        end

        FLUSH_CAPTURE: begin
          word      <= tag_rdata;
          flush_way <= 2'd0;
          state     <= FLUSH_WAY;
        end

        FLUSH_WAY: begin
          victim_line <= {flush_set, flush_way};
          victim_tile <= {word[WAY_BITS*flush_way +: 7], flush_set};
          if (word[WAY_BITS*flush_way + VALID_BIT] & word[WAY_BITS*flush_way + DIRTY_BIT]) begin
            state <= EVICT_READ;
          end else begin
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
            flushing <= 1'b0;
            ctl_done <= 1'b1;
            state    <= IDLE;
          end else begin
            state <= FLUSH_READ;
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

  // --------------------------------------------------------------------------
  // Port controls
  // --------------------------------------------------------------------------

  assign release_block = state == FILL_WRITE;
  assign sweep_start   = state == SWEEP_START;
  assign bist_start    = state == BIST_START;

  assign tag_ce    = (state == FLUSH_READ) | (state == FLUSH_CLEAR) | (state == FILL_WRITE);
  assign tag_we    = (state == FLUSH_CLEAR) | (state == FILL_WRITE);
  assign tag_set   = (state == FILL_WRITE) ? victim_line[6:2] : flush_set;
  assign tag_wdata = (state == FILL_WRITE) ? fill_word : '0;

  // The fill write is announced a cycle early for the registered plane enables
  assign plane_access = (state == EVICT_READ) | (state == FILL_WRITE);
  assign plane_read   = state == EVICT_READ;
  assign fill_next    = line_value | (line_fill & fill_valid & beat);
  assign plane_line   = victim_line;

  assign line_fill      = state == FILL_BEATS;
  assign line_value     = state == FILL_VALUE;
  assign line_load_low  = (state == EVICT_CAPTURE) | (state == FILL_VALUE) | (line_fill & fill_valid & ~beat);
  assign line_load_high = (state == EVICT_CAPTURE) | (state == FILL_VALUE) | (line_fill & fill_valid & beat);
  assign fill_value     = value;

  // --------------------------------------------------------------------------
  // Eviction data
  // --------------------------------------------------------------------------

  // Byte j of beat b is pixel 32b + j
  logic [255:0] beat_low;
  logic [255:0] beat_high;
  logic         load_beat_low;
  logic         load_beat_high;

  for (genvar j = 0; j < 32; j++) begin : g_byte
    for (genvar k = 0; k < 8; k++) begin : g_bit
      assign beat_low[8*j + k]  = line[k][j];
      assign beat_high[8*j + k] = line[k][32 + j];
    end
  end

  // The bus is driven from flops, because it crosses the outline to the AXI unit
  assign load_beat_low  = (state == EVICT_TABLE) & tbl_req_ready & ~uniform;
  assign load_beat_high = (state == EVICT_BEATS) & evict_ready & ~beat;

  always_ff @(posedge clk) begin
    if (load_beat_low) begin
      evict_data <= beat_low;
    end else if (load_beat_high) begin
      evict_data <= beat_high;
    end
  end

endmodule
