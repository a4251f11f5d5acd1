// ============================================================================
// stc_pixel_lane.sv   Per-pixel stencil test and operation
// ============================================================================

module stc_pixel_lane (
  input  logic       covered,
  input  logic       zpass,
  input  logic [7:0] stored,
  input  logic [7:0] ref_value,
  input  logic [7:0] cmask,
  input  logic [7:0] wmask,
  input  logic [2:0] func,
  input  logic [2:0] op_sfail,
  input  logic [2:0] op_zfail,
  input  logic [2:0] op_zpass,
  output logic [7:0] result,
  output logic       pass
);

  // --------------------------------------------------------------------------
  // Stencil test
  // --------------------------------------------------------------------------

  logic [7:0] masked_ref;
  logic [7:0] masked_stored;
  logic       less;
  logic       equal;
  logic       greater;
  logic       stencil_pass;

  assign masked_ref    = ref_value & cmask;
  assign masked_stored = stored & cmask;
  assign less          = masked_ref < masked_stored;
  assign equal         = masked_ref == masked_stored;
  assign greater       = masked_ref > masked_stored;

  // ALWAYS gets its own term so that an unknown reference cannot reach the pass
  assign stencil_pass = (func[0] & less) | (func[1] & equal) | (func[2] & greater) | (&func);

  assign pass = covered & stencil_pass & zpass;

  // --------------------------------------------------------------------------
  // Operation results
  // --------------------------------------------------------------------------

  logic [7:0] incr_sat;
  logic [7:0] decr_sat;
  logic [7:0] incr_wrap;
  logic [7:0] decr_wrap;
  logic [7:0] inverted;

  assign incr_wrap = stored + 8'd1;
  assign decr_wrap = stored - 8'd1;
  assign incr_sat  = (&stored) ? stored : incr_wrap;
  assign decr_sat  = (|stored) ? decr_wrap : stored;
  assign inverted  = ~stored;

  // The three candidate values are formed before the test result is known, so
  // that the compare reaches the output through two mux levels only.
  logic [2:0][2:0] op_code;
  logic [2:0][7:0] merged;

  assign op_code[0] = op_sfail;
  assign op_code[1] = op_zfail;
  assign op_code[2] = op_zpass;

  for (genvar k = 0; k < 3; k++) begin : g_candidate
    logic [7:0] operated;

    assign operated = op_code[k][2] ?
                        (op_code[k][1] ? (op_code[k][0] ? decr_wrap : incr_wrap)
                                       : (op_code[k][0] ? inverted  : decr_sat))
                      : (op_code[k][1] ? (op_code[k][0] ? incr_sat  : ref_value)
                                       : (op_code[k][0] ? 8'd0      : stored));

    // Bitwise select keeps a bit whose value is unchanged free of the mask
    for (genvar b = 0; b < 8; b++) begin : g_bit
      assign merged[k][b] = wmask[b] ? operated[b] : stored[b];
    end
  end

  // --------------------------------------------------------------------------
  // Result select
  // --------------------------------------------------------------------------

  logic [7:0] tested;

  assign tested = stencil_pass ? (zpass ? merged[2] : merged[1]) : merged[0];
  assign result = covered ? tested : stored;

endmodule
