# ============================================================================
# abstract.tcl        Abstract LEF and timing model of one corner
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set corner $::env(VIEW_CORNER)
read_db $out_dir/10_final.odb
read_timing_views $corner

# write_timing_model adds the clock port's driving cell to every arc (25 ps on
# ASAP7), which the top would count twice, so the views are written with the
# SDC's set_driving_cell commands left out. The SDC's input transitions then
# set the late edge at every input, so that each setup constraint and each
# clock-to-output arc holds for a net that the top keeps within them. Its
# case analysis is left out too: one model serves every mode of the level
# above, so it keeps the scan arcs, and that level holds scan_en and
# test_mode itself.
foreach command {set_driving_cell set_case_analysis} {
  rename $command ${command}_of_sdc
  proc $command {args} {}
}
set ::clock_tree_built 1
read_constraints $sdc_file
foreach command {set_driving_cell set_case_analysis} {
  rename $command {}
  rename ${command}_of_sdc $command
}
set_flow_rc
read_spef $out_dir/10_final.spef
set_propagated_clock [all_clocks]

# The model carries the block's own clock latency, not the source's.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib

# Input slew limits
source $flow_dir/liberty_limits.tcl
add_input_limits $out_dir/${design}_$corner.lib [list \
  $input_transition [all_inputs -no_clocks] \
  $clock_transition [get_ports {clk ring_clk}]]

# Supply pins in segments
# A drop analysis at the level above draws a block's current at the middle of
# each of its supply pin shapes, which for straps that span the block puts it
# all on one line across the block's centre. Each strap longer than 20 um is
# written as abutting segments of the same metal, so that the current is
# drawn along the strap as the block draws it. The segments are 10.8 um long
# and meet 2.7 um off multiples of 5.4 um from the centre line, between the
# M7 straps that the level above lays on those multiples.
set segment 10.8
foreach name {VDD VSS} {
  set bterm [[block] findBTerm $name]
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      lassign $box layer left bottom right top
      set cuts {}
      if {[microns [expr {$right - $left}]] > 20.0} {
        set centre [expr {($left + $right) / 2}]
        set first  [expr {$centre + [dbu [expr {$segment / 4}]] - [dbu $segment] * int(($centre - $left) / [dbu $segment])}]
        for {set cut $first} {$cut < $right} {incr cut [dbu $segment]} {
          if {$cut > $left} {
            lappend cuts $cut
          }
        }
      }
      set from $left
      foreach to [concat $cuts $right] {
        odb::dbBox_create $bpin $layer $from $bottom $to $top
        set from $to
      }
    }
    $bpin setPlacementStatus FIRM
  }
}
write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
