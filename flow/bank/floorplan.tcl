# ============================================================================
# floorplan.tcl       Bank outline, rows and tracks
# ============================================================================

source [file join [file dirname [info script]] .. load.tcl]

read_physical_views
read_timing_views
read_verilog $out_dir/1_synth.v
link_design $design
read_constraints $sdc_file

set row_height  0.27
set site_width  0.054
set core_margin 1.08

# ----------------------------------------------------------------------------
# Width from the top's length budget
# ----------------------------------------------------------------------------

# The upright table SRAMs and a passage above them set the top's height, and
# the top is six times as long as it is high. The four banks and their
# channels take that length less the two ends. The ends are those that the
# top's floorplan derives from its units: with misses under traffic the top
# synthesized to 38,217 cells, above its limit of 30,000, and its west end
# needed 46.44 um and its AXI column 25.92 um, against 35.64 um and 82.46 um
# for the whole east end at the limit (run 2026-12-26-top-trial-1).
set top_aspect    6.0
set table_passage 5.4
set west_end      46.44
set east_end      92.18
set channel       10.8

set table [[ord::get_db] findMaster fakeram7_2048x39]
set top_core_height [round_up [expr {[microns [$table getHeight]] + $table_passage}] $row_height]
set top_die_height  [expr {$top_core_height + 2 * $core_margin}]
set top_core_length [expr {$top_aspect * $top_die_height - 2 * $core_margin}]
set bank_die_width  [expr {($top_core_length - $west_end - $east_end - 4 * $channel) / 4}]
set core_width      [expr {floor(($bank_die_width - 2 * $core_margin) / (20 * $site_width) + 1e-9) \
  * 20 * $site_width}]

# ----------------------------------------------------------------------------
# Height from the area
# ----------------------------------------------------------------------------

# Utilization counts standard cells, taps and macros over the core. The scan
# swap adds 0.073 um2 a flip-flop. Clock, repair and hold buffers add a
# share of the synthesized area, 13% on the outline of two plane columns
# (run bank-route-9). The wide, low outline took 29% more hold buffers after
# its clock tree, most of them between neighbours on a scan chain (run
# bank-outline-1), and 18.5% makes the estimate equal that run's area at
# global route plus the 65 um2 that run bank-route-9 added after its tree.
set target_utilization 0.53
set scan_growth        0.0729
set buffer_growth      0.185
set tap_distance       25.0

set areas [synthesized_areas]
set cell_area [expr {[dict get $areas cells] * (1 + $buffer_growth) + $scan_growth * [dict get $areas flops]}]
set estimate  [expr {([dict get $areas macros] + $cell_area) / $target_utilization / $core_width}]
set tap_area  [expr {round($estimate / $row_height) * (ceil($core_width / $tap_distance) + 2) * 0.108 * $row_height}]
set core_area [expr {([dict get $areas macros] + $cell_area + $tap_area) / $target_utilization}]
set core_height [round_up [expr {$core_area / $core_width}] $row_height]

# The plane row, the tag SRAM above it and the port registers under the
# north edge need at least this height.
set plane [[ord::get_db] findMaster fakeram7_128x64]
set tag   [[ord::get_db] findMaster fakeram_32x46]
set least_height [expr {[microns [$plane getHeight]] + [microns [$tag getHeight]] + 16.0}]
if {$core_height < $least_height} {
  error [format "core height %.2f um from the area is under the %.2f um that the macros need" \
    $core_height $least_height]
}

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site      $site_name
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $out_dir/reports/floorplan.txt w]
puts $report [format "%-28s %10.2f um" "top core length"             $top_core_length]
puts $report [format "%-28s %10.2f um" "west and east end budgets"   [expr {$west_end + $east_end}]]
puts $report [format "%-28s %10.2f um" "bank width budget"           $bank_die_width]
puts $report [format "%-28s %10.1f um2" "standard cells, synthesized" [dict get $areas cells]]
puts $report [format "%-28s %10d"       "flip-flops"                  [dict get $areas flops]]
puts $report [format "%-28s %10.1f um2" "cells with scan and buffers" $cell_area]
puts $report [format "%-28s %10.1f um2" "taps, estimated"             $tap_area]
puts $report [format "%-28s %10.1f um2" "macros"                      [dict get $areas macros]]
puts $report [format "%-28s %10.1f um2" "core"                        [expr {$core_width * $core_height}]]
puts $report [format "%-28s %10.1f %%"  "utilization, estimated" \
  [expr {100 * ([dict get $areas macros] + $cell_area + $tap_area) / ($core_width * $core_height)}]]
puts $report [format "%-28s %10.2f x %.2f um" "core outline" $core_width $core_height]
puts $report [format "%-28s %10.2f x %.2f um" "die outline"  $die_width $die_height]
puts $report [format "%-28s %10d"       "instances"                   [llength [[block] getInsts]]]
close $report
puts [exec cat $out_dir/reports/floorplan.txt]

write_checkpoint 2_floorplan
