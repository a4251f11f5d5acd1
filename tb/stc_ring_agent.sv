// ============================================================================
// stc_ring_agent.sv   Register ring packet driver and monitor
// ============================================================================

module stc_ring_agent (
  input  logic       ring_clk,
  output logic       ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data
);

  import stc_tb_pkg::*;

  packet_t     sending;
  int          send_byte    = 0;
  bit          send_counted = 1'b1;
  int          idle_cycles  = 0;
  logic [7:0]  received [3];
  int          receive_count = 0;
  int          receive_run   = 0;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data  = 8'd0;
  end

  // ==========================================================================
  // Monitor
  // ==========================================================================

  function automatic void packet_received();
    packet_t     p;
    logic [15:0] data;
    int          latency;
    data = {received[1], received[2]};

    // An optional packet that has not come back at the ring's fixed latency
    // was dropped by the ring reset
    while (ring_expect_queue.size() > 0 && ring_expect_queue[0].optional && ring_latency >= 0 &&
           ring_cycle - ring_expect_queue[0].sent_cycle != ring_latency) begin
      void'(ring_expect_queue.pop_front());
    end
    if (ring_expect_queue.size() == 0) begin
      fail($sformatf("ring packet %02h %04h with none outstanding", received[0], data));
      return;
    end
    p = ring_expect_queue.pop_front();
    ring_packets++;
    latency = ring_cycle - p.sent_cycle;
    if (ring_latency < 0) begin
      ring_latency = latency;
    end else if (latency != ring_latency) begin
      fail($sformatf("ring latency %0d cycles, earlier %0d", latency, ring_latency));
    end
    if (received[0] != p.header) begin
      fail($sformatf("ring header %02h returned as %02h", p.header, received[0]));
    end
    if (p.expected_known && data != p.expected) begin
      fail($sformatf("ring packet %02h returned data %04h, expected %04h", p.header, data,
                     p.expected));
    end
    if (!p.optional) begin
      ring_results[p.id]   = data;
      ring_result_ns[p.id] = p.sent_ns;
    end
  endfunction

  always @(posedge ring_clk) begin
    if (ring_hold) begin
      receive_count = 0;
      receive_run   = 0;
    end else if (ring_out_valid) begin
      receive_run++;
      if (receive_run > 3) begin
        fail("ring output burst longer than one packet");
      end
      if (receive_count < 3) begin
        received[receive_count] = ring_out_data;
        receive_count++;
      end
      if (receive_count == 3) begin
        packet_received();
        receive_count = 0;
      end
    end else begin
      if (receive_count != 0) begin
        fail($sformatf("ring output packet of %0d bytes", receive_count));
      end
      receive_count = 0;
      receive_run   = 0;
    end
  end

  // ==========================================================================
  // Driver
  // ==========================================================================

  always @(negedge ring_clk) begin
    ring_cycle++;
    if (send_byte == 0) begin
      if (ring_inject_queue.size() > 0 && ring_cycle >= ring_inject_queue[0].send_at) begin
        sending      = ring_inject_queue.pop_front();
        send_counted = 1'b0;
        send_byte    = 1;
        if (sending.optional) begin
          sending.sent_cycle = ring_cycle;
          sending.sent_ns    = $realtime;
          ring_expect_queue.push_back(sending);
        end
      end else if (!ring_hold && ring_cycle >= ring_open_cycle && idle_cycles >= ring_gap &&
                   ring_send_queue.size() > 0) begin
        sending            = ring_send_queue.pop_front();
        sending.sent_cycle = ring_cycle;
        sending.sent_ns    = $realtime;
        ring_expect(sending.header, sending.data, sending.expected, sending.expected_known);
        ring_model_write(sending.header, sending.data);
        ring_expect_queue.push_back(sending);
        send_counted = 1'b1;
        send_byte    = 1;
      end
    end
    case (send_byte)
      1: begin
        ring_in_valid = 1'b1;
        ring_in_data  = sending.header;
        send_byte     = 2;
      end
      2: begin
        ring_in_valid = 1'b1;
        ring_in_data  = sending.data[15:8];
        send_byte     = 3;
      end
      3: begin
        ring_in_valid = 1'b1;
        ring_in_data  = sending.data[7:0];
        send_byte     = 0;
        idle_cycles   = 0;
      end
      default: begin
        ring_in_valid = 1'b0;
        ring_in_data  = rand32() % 256;
        idle_cycles++;
      end
    endcase
  end

endmodule
