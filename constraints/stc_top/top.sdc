# ============================================================================
# top.sdc             Top-level clocks, ports and exceptions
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

# The table SRAMs have a typical view only, so they take a wider derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# The kit's 320 ps holds every pin of the design. The bank's timing views add
# the edges that they were written at as limits on the bank's pins, 150 ps on
# its inputs and 60 ps on its clocks, and the repair and the slew checks take
# the tighter limit.
set_max_transition 320 [current_design]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set request_inputs   [get_ports {req0_valid req0_data[*] req1_valid req1_data[*]}]
set request_outputs  [get_ports {req0_ready req1_ready}]
set response_inputs  [get_ports {rsp0_ready rsp1_ready}]
set response_outputs [get_ports {rsp0_valid rsp0_data[*] rsp1_valid rsp1_data[*]}]
set depth_inputs     [get_ports {dep_req_valid dep_req_data[*] dep_rsp_ready}]
set depth_outputs    [get_ports {dep_req_ready dep_rsp_valid dep_rsp_data[*]}]
set axi_inputs       [get_ports {
  axi_awready axi_wready axi_bvalid axi_bresp[*]
  axi_arready axi_rvalid axi_rdata[*] axi_rlast axi_rresp[*]
}]
set axi_outputs      [get_ports {
  axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wlast axi_bready
  axi_arvalid axi_araddr[*] axi_rready
}]
set ring_inputs      [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs     [get_ports {ring_out_valid ring_out_data[*]}]

# The last chain of each level holds its ring_clk flops: chain 11 of the top
# and chain 8 of each bank (ports 20, 29, 38 and 47). Their ends are timed
# against ring_clk, the other chains and the scan controls against clk.
set scan_inputs       [get_ports {scan_en test_mode}]
set scan_outputs      {}
set ring_scan_inputs  {}
set ring_scan_outputs {}
for {set chain 0} {$chain < 48} {incr chain} {
  set ring_chain [expr {$chain == 11 || ($chain > 11 && ($chain - 12) % 9 == 8)}]
  if {$ring_chain} {
    set ring_scan_inputs  [concat $ring_scan_inputs [get_ports "scan_in\[$chain\]"]]
    set ring_scan_outputs [concat $ring_scan_outputs [get_ports "scan_out\[$chain\]"]]
  } else {
    set scan_inputs  [concat $scan_inputs [get_ports "scan_in\[$chain\]"]]
    set scan_outputs [concat $scan_outputs [get_ports "scan_out\[$chain\]"]]
  }
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The specification's budgets at 1.0 GHz; while shifting at 100 MHz every
# port has 4 ns.
set functional [expr {$clk_period == 1000}]
set request_budget  [expr {$functional ? 450 : 4000}]
set response_budget [expr {$functional ? 400 : 4000}]
set depth_budget    [expr {$functional ? 400 : 4000}]
set axi_budget      [expr {$functional ? 550 : 4000}]
set ring_budget     4000
set scan_budget     4000

source /opt/signoff/sdc.tcl
set outside      [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

set_input_delay  {*}$outside -max $request_budget  $request_inputs
set_input_delay  {*}$outside -min 0                $request_inputs
set_output_delay {*}$outside -max $request_budget  $request_outputs
set_output_delay {*}$outside -min 0                $request_outputs

set_input_delay  {*}$outside -max $response_budget $response_inputs
set_input_delay  {*}$outside -min 0                $response_inputs
set_output_delay {*}$outside -max $response_budget $response_outputs
set_output_delay {*}$outside -min 0                $response_outputs

set_input_delay  {*}$outside -max $depth_budget    $depth_inputs
set_input_delay  {*}$outside -min 0                $depth_inputs
set_output_delay {*}$outside -max $depth_budget    $depth_outputs
set_output_delay {*}$outside -min 0                $depth_outputs

set_input_delay  {*}$outside -max $axi_budget      $axi_inputs
set_input_delay  {*}$outside -min 0                $axi_inputs
set_output_delay {*}$outside -max $axi_budget      $axi_outputs
set_output_delay {*}$outside -min 0                $axi_outputs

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
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n and ring_rst_n are asynchronous to their clocks and enter through
# synchronizers. Each is launched by the clock of its synchronizer, so that the
# first stage is a timed endpoint, and only its delay there is bounded.
set_input_delay -clock clk      0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]

# Reset delay to the first synchronizer stage bounded to 1 ns
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]

# No hold check from an asynchronous reset pin
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# clk and ring_clk are asynchronous. Every crossing goes through a synchronizer
# or a held register qualified by one (specification, section 2.4), so its
# delay is bounded to 1 ns and not held to a hold check.

# Crossing delay bounded to 1 ns, core to ring
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# Crossing delay bounded to 1 ns, ring to core
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# No hold check across the asynchronous clocks, core to ring
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# No hold check across the asynchronous clocks, ring to core
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
