# ============================================================================
# view.tcl            The top's abstract and timing model of one corner
# ============================================================================

# flow/abstract.tcl writes a level's views with the SDC's driving cells left
# out and the late edges that the SDC states at the inputs. The bank's SDC
# states them (150 ps on data inputs, 60 ps on clocks); the top's drives its
# inputs with a BUFx4 instead, which gives up to 41 ps at SS on clk (run
# 2026-12-27-closure-5), and states none. The top's views are written for
# 60 ps on every input, which covers the edges it was closed for, and carry
# that as the inputs' max_transition.
set input_transition 60
set clock_transition 60
rename write_timing_model write_timing_model_of_sta
proc write_timing_model {args} {
  set_input_transition -max $::input_transition [all_inputs -no_clocks]
  set_input_transition -max $::clock_transition [get_ports {clk ring_clk}]
  write_timing_model_of_sta {*}$args
}
source [file join [file dirname [info script]] .. abstract.tcl]
