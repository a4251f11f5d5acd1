// ============================================================================
// fakeram_32x46.sv    Behavioural model of the 32-word SRAM
// ============================================================================

module fakeram_32x46 (
  output logic [45:0] rd_out,
  input  logic [4:0] addr_in,
  input  logic        we_in,
  input  logic [45:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [45:0] mem [0:31];

  // Stuck cell of fault runs: +fakeram_32x46_stuck="INSTANCE WORD BIT VALUE"
  string        stuck_text;
  string        stuck_instance;
  int           stuck_word = -1;
  int           stuck_bit;
  int           stuck_value;
  logic [45:0]  stuck_mask = '0;

  // A netlist keeps the hierarchy in escaped names such as
  // \u_tag/u_sram.u_macro, so "/" is read as "." and escapes are dropped.
  // The sign-off gate simulation flattens the netlist and names each macro
  // with u_ ahead of its flat name (u_u_tag.u_sram.u_macro), so one level of
  // the own name may also carry that u_.
  function automatic string plain_name(string name);
    string plain;
    plain = "";
    for (int i = 0; i < name.len(); i++) begin
      if (name[i] == "/") begin
        plain = {plain, "."};
      end else if (name[i] != "\\" && name[i] != " ") begin
        plain = {plain, name.substr(i, i)};
      end
    end
    return plain;
  endfunction

  function automatic bit same_name(string wanted, string own);
    string plain_wanted;
    string plain_own;
    string head;
    string tail;
    plain_wanted = plain_name(wanted);
    plain_own    = plain_name(own);
    if (plain_own == plain_wanted) begin
      return 1'b1;
    end

    // One level with the flattened macro's u_
    for (int p = 0; p < plain_wanted.len(); p++) begin
      if (p == 0 || plain_wanted[p - 1] == ".") begin
        head = "";
        if (p > 0) begin
          head = plain_wanted.substr(0, p - 1);
        end
        tail = plain_wanted.substr(p, plain_wanted.len() - 1);
        if (plain_own == {head, "u_", tail}) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  initial begin
    if ($value$plusargs("fakeram_32x46_stuck=%s", stuck_text)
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
