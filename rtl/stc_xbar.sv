// ============================================================================
// stc_xbar.sv         Crossbar from request ports to bank links
// ============================================================================

module stc_xbar
  import stc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset_sync_n,
  input  logic                                   scan_en,

  // Blocks from the ingress
  input  logic [1:0]                             block_valid,
  input  logic [1:0][SEQ_BITS+REQ_TAG_LSB-1:0]   block_data,
  output logic [1:0]                             block_pop,

  // Bank links
  input  logic [3:0]                             bank_credit,
  output logic [3:0]                             bank_valid,
  output logic [3:0][BANK_IN_BITS-1:0]           bank_data
);

  localparam int CREDIT_BITS = $clog2(BANK_FIFO_DEPTH + 1);
  localparam int FIELD_BITS  = REQ_TAG_LSB;

  logic [1:0][3:0] grant;
  logic            rst_n;

  // Local copy of the distribution register
  always_ff @(posedge clk) begin
    rst_n <= reset_sync_n;
  end

  for (genvar port = 0; port < 2; port++) begin : g_pop
    assign block_pop[port] = |grant[port];
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank

    logic                    want0;
    logic                    want1;
    logic                    credit_ok;
    logic                    send;
    logic                    priority_q;
    logic                    credit_return_q;
    logic [CREDIT_BITS-1:0]  credit_q;
    logic                    valid_q;
    logic [BANK_IN_BITS-1:0] data_q;
    logic [BANK_IN_BITS-1:0] data_next;
    logic                    data_clk;

    assign want0     = block_valid[0] & (block_data[0][REQ_TILE_LSB +: 2] == bank);
    assign want1     = block_valid[1] & (block_data[1][REQ_TILE_LSB +: 2] == bank);
    assign credit_ok = credit_q != '0;

    // Round robin on conflict, the last port served going second
    assign grant[0][bank] = want0 & credit_ok & (!want1 | !priority_q);
    assign grant[1][bank] = want1 & credit_ok & (!want0 | priority_q);
    assign send           = grant[0][bank] | grant[1][bank];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        priority_q      <= 1'b0;
        credit_return_q <= 1'b0;
        credit_q        <= CREDIT_BITS'(BANK_FIFO_DEPTH);
        valid_q         <= 1'b0;
      end else begin
        if (send) begin
          priority_q <= grant[0][bank];
        end
        credit_return_q <= bank_credit[bank];
        credit_q        <= credit_q - {{(CREDIT_BITS-1){1'b0}}, send}
                                    + {{(CREDIT_BITS-1){1'b0}}, credit_return_q};
        valid_q         <= send;
      end
    end

    // Link format without tile[1:0]
    always_comb begin
      if (grant[1][bank]) begin
        data_next = {block_data[1][FIELD_BITS +: SEQ_BITS], 1'b1, block_data[1][FIELD_BITS-1:2]};
      end else begin
        data_next = {block_data[0][FIELD_BITS +: SEQ_BITS], 1'b0, block_data[0][FIELD_BITS-1:2]};
      end
    end

    stc_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (send),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= data_next;
    end

    assign bank_valid[bank] = valid_q;
    assign bank_data[bank]  = data_q;

  end

endmodule
