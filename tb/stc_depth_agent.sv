// ============================================================================
// stc_depth_agent.sv  Depth port driver and response monitor
// ============================================================================

module stc_depth_agent (
  input  logic        clk,
  output logic        dep_req_valid,
  input  logic        dep_req_ready,
  output logic [15:0] dep_req_data,
  input  logic        dep_rsp_valid,
  output logic        dep_rsp_ready,
  input  logic [2:0]  dep_rsp_data
);

  import stc_tb_pkg::*;

  logic [15:0] offer       = '0;
  bit          offering    = 1'b0;
  logic        ready_next  = 1'b0;
  logic [15:0] garbage     = '0;

  initial begin
    dep_req_valid = 1'b0;
    dep_req_data  = '0;
    dep_rsp_ready = 1'b0;
  end

  always @(posedge clk) begin
    if (core_hold) begin
      if (!offer_in_hold) begin
        offering = 1'b0;
      end
      ready_next = 1'b0;
    end else begin
      if (offering && dep_req_ready) begin
        depth_accept(offer);
        offering = 1'b0;
      end
      if (dep_rsp_valid && dep_rsp_ready) begin
        depth_response(dep_rsp_data);
      end
      ready_next = chance(depth_ready_pct);
    end
    if (!offering && (!core_hold || offer_in_hold) && depth_send_queue.size() > 0 &&
        chance(depth_offer_pct)) begin
      offer    = depth_send_queue.pop_front();
      offering = 1'b1;
    end
    depth_offering = offering;
    garbage        = rand32() % 65536;
  end

  always @(negedge clk) begin
    dep_req_valid = offering;
    dep_req_data  = offering ? offer : garbage;
    dep_rsp_ready = ready_next;
  end

endmodule
