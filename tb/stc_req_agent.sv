// ============================================================================
// stc_req_agent.sv    Request drivers and response monitors of both ports
// ============================================================================

module stc_req_agent (
  input  logic        clk,
  output logic        req0_valid,
  input  logic        req0_ready,
  output logic [95:0] req0_data,
  output logic        req1_valid,
  input  logic        req1_ready,
  output logic [95:0] req1_data,
  input  logic        rsp0_valid,
  output logic        rsp0_ready,
  input  logic [23:0] rsp0_data,
  input  logic        rsp1_valid,
  output logic        rsp1_ready,
  input  logic [23:0] rsp1_data
);

  import stc_tb_pkg::*;

  item_t       offer [2];
  int unsigned offer_id [2]      = '{0, 0};
  bit          offering [2]      = '{1'b0, 1'b0};
  logic [7:0]  tag_count [2]     = '{8'd0, 8'd0};
  logic        ready_next [2]    = '{1'b0, 1'b0};
  logic        ready_now [2]     = '{1'b0, 1'b0};
  logic [95:0] garbage [2];

  initial begin
    req0_valid = 1'b0;
    req1_valid = 1'b0;
    req0_data  = '0;
    req1_data  = '0;
    rsp0_ready = 1'b0;
    rsp1_ready = 1'b0;
  end

  function automatic logic [15:0] cover_free(logic [1:0] quad, logic [63:0] taken);
    logic [15:0] free;
    for (int i = 0; i < 16; i++) begin
      free[i] = !taken[pixel_index(quad, i)];
    end
    return free;
  endfunction

  // Takes the next block of a port, unless it must wait for the other port
  function automatic bit offer_next(int port);
    item_t       item;
    logic [63:0] taken;
    logic [63:0] mask;
    if (send_queue[port].size() == 0 || !chance(offer_pct[port])) begin
      return 1'b0;
    end
    item = send_queue[port][0];
    if (item.wait_victim && !victim_idle(item.block.tile, port)) begin
      return 1'b0;
    end
    mask = block_mask(item.block);
    if (!item.pair && claim_conflict(port, item.block.tile, mask, taken)) begin
      if (item.wait_free) begin
        return 1'b0;
      end
      item.block.coverage = item.block.coverage & cover_free(item.block.quad, taken);
      mask             = block_mask(item.block);
    end
    void'(send_queue[port].pop_front());
    item.block.tag      = tag_count[port];
    item.block.reserved = rand32() % 8;
    tag_count[port]++;
    offer[port]    = item;
    offer_id[port] = next_id++;
    claim_add(port, offer_id[port], item.block.tile, mask);
    return 1'b1;
  endfunction

  // ==========================================================================
  // Handshakes
  // ==========================================================================

  always @(posedge clk) begin
    logic        valid_in [2];
    logic [23:0] data_in [2];
    logic        ready_in [2];
    ready_in = '{req0_ready, req1_ready};
    valid_in = '{rsp0_valid, rsp1_valid};
    data_in  = '{rsp0_data, rsp1_data};
    ready_now = '{rsp0_ready, rsp1_ready};
    for (int port = 0; port < 2; port++) begin
      if (core_hold) begin
        if (!offer_in_hold) begin
          offering[port] = 1'b0;
        end
        ready_next[port] = 1'b0;
        continue;
      end
      if (offering[port] && ready_in[port]) begin
        block_accept(port, offer[port], offer_id[port]);
        offering[port] = 1'b0;
      end
      if (valid_in[port] && ready_now[port]) begin
        block_response(port, data_in[port]);
      end
      if (!ready_now[port]) begin
        rsp_ready_low_cycle[port] = cycle;
      end
    end
    for (int port = 0; port < 2; port++) begin
      if (!offering[port] && (!core_hold || offer_in_hold)) begin
        offering[port] = offer_next(port);
      end
      if (!core_hold) begin
        ready_next[port] = chance(rsp_ready_pct[port]);
      end
      garbage[port] = {rand32(), rand32(), rand32()};
    end
  end

  always @(negedge clk) begin
    req0_valid = offering[0];
    req1_valid = offering[1];
    req0_data  = offering[0] ? 96'(offer[0].block) : garbage[0];
    req1_data  = offering[1] ? 96'(offer[1].block) : garbage[1];
    rsp0_ready = ready_next[0];
    rsp1_ready = ready_next[1];
  end

endmodule
