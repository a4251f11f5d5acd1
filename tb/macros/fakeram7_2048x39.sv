// ============================================================================
// fakeram7_2048x39.sv Behavioural model of the 2048-word SRAM
// ============================================================================

module fakeram7_2048x39 (
  output logic [38:0] rd_out,
  input  logic [10:0] addr_in,
  input  logic        we_in,
  input  logic [38:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [38:0] mem [0:2047];

  // Stuck cell of fault runs: +fakeram7_2048x39_stuck="INSTANCE WORD BIT VALUE"
  string        stuck_text;
  string        stuck_instance;
  int           stuck_word = -1;
  int           stuck_bit;
  int           stuck_value;
  logic [38:0]  stuck_mask = '0;

  // A flattened netlist keeps the hierarchy in escaped names such as
  // \u_tag/u_sram.u_macro, so names are compared with "/" read as "."
  function automatic bit same_name(string first, string second);
    int  i;
    int  j;
    byte a;
    byte b;
    i = 0;
    j = 0;
    forever begin
      while (i < first.len() && (first[i] == "\\" || first[i] == " ")) i++;
      while (j < second.len() && (second[j] == "\\" || second[j] == " ")) j++;
      if (i == first.len() || j == second.len()) begin
        return (i == first.len()) && (j == second.len());
      end
      a = (first[i] == "/") ? "." : first[i];
      b = (second[j] == "/") ? "." : second[j];
      if (a != b) begin
        return 1'b0;
      end
      i++;
      j++;
    end
  endfunction

  initial begin
    if ($value$plusargs("fakeram7_2048x39_stuck=%s", stuck_text)
        && $sscanf(stuck_text, "%s %d %d %d", stuck_instance, stuck_word, stuck_bit, stuck_value) == 4
        && same_name(stuck_instance, $sformatf("%m"))) begin
      stuck_mask[stuck_bit] = 1'b1;
      $display("stuck cell %m word %0d bit %0d at %0d", stuck_word, stuck_bit, stuck_value);
    end else begin
      stuck_word = -1;
    end
  end

  // Plain write, read of the old word
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= (addr_in == stuck_word) ? (wd_in & ~stuck_mask) | (stuck_value[0] ? stuck_mask : '0) : wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
