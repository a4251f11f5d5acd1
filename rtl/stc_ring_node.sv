// ============================================================================
// stc_ring_node.sv    Register ring node, one byte stage
// ============================================================================

module stc_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [2:0]  node_id,
  input  logic        in_valid,
  input  logic [7:0]  in_data,
  output logic        out_valid,
  output logic [7:0]  out_data,
  output logic        reg_write,
  output logic [3:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_rdata
);

  localparam logic [1:0] BYTE_HEADER = 2'd0;
  localparam logic [1:0] BYTE_HIGH   = 2'd1;
  localparam logic [1:0] BYTE_LOW    = 2'd2;

  logic [1:0] byte_position;
  logic       header_byte;
  logic       high_byte;
  logic       low_byte;
  logic       node_match;
  logic       packet_write;
  logic       packet_read;
  logic [7:0] write_high;
  logic [7:0] read_low;

  assign header_byte = in_valid & (byte_position == BYTE_HEADER);
  assign high_byte   = in_valid & (byte_position == BYTE_HIGH);
  assign low_byte    = in_valid & (byte_position == BYTE_LOW);

  // --------------------------------------------------------------------------
  // Packet framing
  // --------------------------------------------------------------------------

  // A gap in the stream restarts framing, so a cut packet is never acted on
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      byte_position <= BYTE_HEADER;
    end else if (!in_valid) begin
      byte_position <= BYTE_HEADER;
    end else if (byte_position == BYTE_LOW) begin
      byte_position <= BYTE_HEADER;
    end else begin
      byte_position <= byte_position + 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Header decode
  // --------------------------------------------------------------------------

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      node_match   <= 1'b0;
      packet_write <= 1'b0;
      reg_addr     <= 4'd0;
    end else if (header_byte) begin
      node_match   <= in_data[6:4] == node_id;
      packet_write <= in_data[7];
      reg_addr     <= in_data[3:0];
    end
  end

  assign packet_read = node_match & ~packet_write;

  // --------------------------------------------------------------------------
  // Register write
  // --------------------------------------------------------------------------

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      write_high <= 8'd0;
    end else if (high_byte) begin
      write_high <= in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      reg_write <= 1'b0;
      reg_wdata <= 16'd0;
    end else begin
      reg_write <= low_byte & node_match & packet_write;
      if (low_byte & node_match & packet_write) begin
        reg_wdata <= {write_high, in_data};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Byte stage and read data
  // --------------------------------------------------------------------------

  // The register is sampled in the high-byte cycle, the first with reg_addr set
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      read_low <= 8'd0;
    end else if (high_byte & packet_read) begin
      read_low <= reg_rdata[7:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
      out_data  <= 8'd0;
    end else begin
      out_valid <= in_valid;
      if (high_byte & packet_read) begin
        out_data <= reg_rdata[15:8];
      end else if (low_byte & packet_read) begin
        out_data <= read_low;
      end else begin
        out_data <= in_data;
      end
    end
  end

endmodule
