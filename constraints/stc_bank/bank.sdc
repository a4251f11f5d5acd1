# ============================================================================
# bank.sdc            Bank partition clocks, ports and exceptions
# ============================================================================

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 10000       [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only, so they take a wider derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Input transitions
# The top holds every net into a bank input to 150 ps at the pin, and each
# clock to 60 ps, and the timing views are written at those late edges, with
# an ideal early edge. A view written at an ideal clock edge would leave the
# slower first clock buffers out of its clock-to-output arcs. OpenSTA times a
# port behind its driving cell wherever it has one, so the transitions bind
# in the session that writes the views, which leaves the drivers out, and
# the bank's own sessions keep the buffer.
set input_transition 150
set clock_transition 60
set_input_transition -max $input_transition [all_inputs -no_clocks]
set_input_transition -max $clock_transition [get_ports {clk ring_clk}]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set core_inputs [get_ports {
  rst_n
  in_valid in_data[*]
  tbl_req_ready tbl_rsp_valid tbl_rsp_data[*]
  fill_valid fill_data[*]
  evict_ready
  ctl_flush ctl_clear ctl_bist
}]
set core_outputs [get_ports {
  in_credit
  out_valid out_data[*]
  tbl_req_valid tbl_req_data[*]
  fill_credit
  evict_valid evict_data[*]
  ctl_done bist_fail
}]
set ring_inputs  [get_ports {ring_rst_n ring_in_valid ring_in_data[*] bank_id[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]

# The stitching puts the ring_clk flops on the last of the nine chains, whose
# ends are timed against ring_clk; the other chains and the scan controls
# against clk.
set scan_inputs  [get_ports {scan_en test_mode}]
set scan_outputs {}
for {set chain 0} {$chain < 8} {incr chain} {
  set scan_inputs  [concat $scan_inputs [get_ports "scan_in\[$chain\]"]]
  set scan_outputs [concat $scan_outputs [get_ports "scan_out\[$chain\]"]]
}
set ring_scan_inputs  [get_ports {scan_in[8]}]
set ring_scan_outputs [get_ports {scan_out[8]}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every core input is launched by a top-level register, the spine slice or pad
# register of its link, and every core output is captured by one. The longest
# such link runs from the slice in the channel between banks 1 and 2 to the
# far side of bank 3, about 215 um of spine wire, which buffered costs about
# 0.7 ps/um at the slow corner.
#   input:  clock to output 90 ps + spine wire 150 ps + slew and margin 60 ps
#   output: spine wire 150 ps + setup 30 ps + margin 120 ps
# The bank keeps the remaining 700 ps of the period. The top's own paths are
# timed through the bank's model, so that both sides are held to these figures.
set core_input_budget  [expr {$clk_period == 1000 ? 300 : 4000}]
set core_output_budget [expr {$clk_period == 1000 ? 300 : 4000}]

# Ring and scan ports keep the top level's 4 ns on their 100 MHz clocks.
set ring_budget 4000
set scan_budget 4000

source /opt/signoff/sdc.tcl
set outside      [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

set_input_delay  {*}$outside -max $core_input_budget  $core_inputs
set_input_delay  {*}$outside -min 0                   $core_inputs
set_output_delay {*}$outside -max $core_output_budget $core_outputs
set_output_delay {*}$outside -min 0                   $core_outputs

set_input_delay  {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay  {*}$ring_outside -min 0            $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0            $ring_outputs

set_input_delay  {*}$outside -max $scan_budget $scan_inputs
set_input_delay  {*}$outside -min 0            $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0            $scan_outputs

set_input_delay  {*}$ring_outside -max $scan_budget $ring_scan_inputs
set_input_delay  {*}$ring_outside -min 0            $ring_scan_inputs
set_output_delay {*}$ring_outside -max $scan_budget $ring_scan_outputs
set_output_delay {*}$ring_outside -min 0            $ring_scan_outputs

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# clk and ring_clk are asynchronous. The bank's only crossing runs from clk to
# ring_clk: the BIST result flag into a synchronizer and the fault bits that
# it qualifies (specification, section 2.4). Nothing crosses back, since
# the top sends the BIST command on the core side.

# Crossing delay bounded to 1 ns, from the flag's and bits' registers
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# No hold check across the asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
