# ============================================================================
# pins.tcl            Bank port placement
# ============================================================================

source [file join [file dirname [info script]] .. load.tcl]

load_netlist_checkpoint 4_macros

set die [[block] getDieArea]
set die_left   [microns [$die xMin]]
set die_right  [microns [$die xMax]]
set die_top    [microns [$die yMax]]
set centre     [expr {($die_left + $die_right) / 2}]
set corner_gap 2.0

# Clock
# clk enters at the centre of the north edge, under the top's clock trunk.
place_edge_pins north M5 clk [expr {$centre - 0.1}] [expr {$centre + 0.1}]

# North edge, west half
# Control, requests, pass masks, fill data and the fill credit, in the order
# of the spine.
set west_half [matching_ports {
  scan_in* scan_en test_mode rst_n bank_id*
  ctl_flush ctl_clear ctl_bist
  in_valid in_data* in_credit
  out_valid out_data*
  fill_valid fill_data* fill_credit
}]
place_edge_pins north M5 $west_half [expr {$die_left + $corner_gap}] [expr {$centre - 1.0}]

# North edge, east half
# Eviction data, the table link, status and scan outputs.
set east_half [matching_ports {
  evict_valid evict_ready evict_data*
  tbl_req_valid tbl_req_ready tbl_req_data*
  tbl_rsp_valid tbl_rsp_data*
  ctl_done bist_fail scan_out*
}]
place_edge_pins north M5 $east_half [expr {$centre + 1.0}] [expr {$die_right - $corner_gap}]

# Ring
# The ring enters on the west edge and leaves on the east, in the strip above
# the plane columns where no macro blocks M4.
set column_top 0.0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    set column_top [expr {max($column_top, [microns [[$inst getBBox] yMax]])}]
  }
}
set ring_from [expr {$column_top + 2.0}]
set ring_to   [expr {$die_top - $corner_gap}]
place_edge_pins west M4 [matching_ports {ring_rst_n ring_clk ring_in_valid ring_in_data*}] $ring_from $ring_to
place_edge_pins east M4 [matching_ports {ring_out_valid ring_out_data*}] $ring_from $ring_to

# Every port must have a place.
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
