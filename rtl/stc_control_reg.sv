// ============================================================================
// stc_control_reg.sv  Local reset and control levels at one place
// ============================================================================

module stc_control_reg #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset_sync_n,
  output logic             rst_n,
  input  logic [WIDTH-1:0] in_level,
  output logic [WIDTH-1:0] out_level
);

  // Copy of the distribution register, loaded from the synchronizer like
  // every other copy, so that all of them leave reset on the same edge.
  always_ff @(posedge clk) begin
    rst_n <= reset_sync_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_level <= '0;
    end else begin
      out_level <= in_level;
    end
  end

endmodule
