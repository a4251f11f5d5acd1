# ============================================================================
# pins.tcl            Top-level port placement
# ============================================================================

source [file join [file dirname [info script]] .. load.tcl]

load_netlist_checkpoint 4_macros

set die [[block] getDieArea]
set die_left   [microns [$die xMin]]
set die_right  [microns [$die xMax]]
set die_bottom [microns [$die yMin]]
set die_top    [microns [$die yMax]]
set centre     [expr {($die_left + $die_right) / 2}]
set corner_gap 2.0

proc block_box {pattern} {
  set left 1e9
  set right -1e9
  foreach inst [[block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      set left  [expr {min($left, [microns [[$inst getBBox] xMin]])}]
      set right [expr {max($right, [microns [[$inst getBBox] xMax]])}]
    }
  }
  return [list $left $right]
}
lassign [block_box stc_bank] banks_left banks_right
lassign [block_box fakeram7_2048x39] table_left table_right

# Clock
# clk enters at the centre of the north edge, where the trunk along the spine
# starts.
place_edge_pins north M5 clk [expr {$centre - 0.1}] [expr {$centre + 0.1}]

# West edge
# Requests, resets, the ring input and the scan inputs.
place_edge_pins west M4 [matching_ports {
  scan_en test_mode scan_in* rst_n ring_rst_n ring_clk ring_in_valid ring_in_data*
  req0_valid req0_ready req0_data* req1_valid req1_ready req1_data*
}] [expr {$die_bottom + $corner_gap}] [expr {$die_top - $corner_gap}]

# South edge, west end
# Pass masks leave under the return logic, west of bank 0.
place_edge_pins south M5 [matching_ports {rsp0_* rsp1_*}] [expr {$die_left + $corner_gap}] [expr {$banks_left - 1.0}]

# North edge, above the table
place_edge_pins north M5 [matching_ports {dep_*}] [expr {$table_left + 2.0}] [expr {$table_right - 2.0}]

# East edge
# The AXI port, the ring output and the scan outputs.
place_edge_pins east M4 [matching_ports {
  axi_aw* axi_w* axi_b* axi_ar* axi_r* ring_out_valid ring_out_data* scan_out*
}] [expr {$die_bottom + $corner_gap}] [expr {$die_top - $corner_gap}]

set unplaced {}
foreach bterm [[block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a place: [join $unplaced { }]"
}

write_checkpoint 5_pins
