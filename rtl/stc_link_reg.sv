// ============================================================================
// stc_link_reg.sv     Register of single-bit levels on a spine link
// ============================================================================

module stc_link_reg #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in_level,
  output logic [WIDTH-1:0] out_level
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_level <= '0;
    end else begin
      out_level <= in_level;
    end
  end

endmodule
