# ============================================================================
# floorplan.tcl       Top outline from the banks, spine and ends
# ============================================================================

source [file join [file dirname [info script]] .. load.tcl]

read_physical_views
read_timing_views
read_verilog $out_dir/1_synth.v
link_design $design
read_constraints $sdc_file

set target_utilization 0.53
set scan_growth        0.0729
set row_height         0.27
set site_width         0.054
set core_margin        1.08

# Blocks
set bank  [[ord::get_db] findMaster stc_bank]
set table [[ord::get_db] findMaster fakeram7_2048x39]
set bank_width   [microns [$bank getWidth]]
set bank_height  [microns [$bank getHeight]]
set table_width  [microns [$table getWidth]]
set table_height [microns [$table getHeight]]
set halo         2.0

# Channels
# Channels between banks are 10.8 um, within the specification's 12 um, and
# take the bank-to-bank ring and scan wires and the M7 straps.
set channel 10.8

# Core height and length
# The table macros stand upright, since turned their pins have no access, so
# they set the height: 166.6 um and a 5.4 um passage above them. The length
# is six times the die's height, and the bank's width was taken from that
# length, less the two ends and four channels.
set table_passage 5.4
set top_aspect    6.0
set core_height   [round_up [expr {$table_height + $table_passage}] $row_height]
set spine_height  [expr {$core_height - $bank_height}]
set die_height    [expr {$core_height + 2 * $core_margin}]
set core_width    [expr {floor(($top_aspect * $die_height - 2 * $core_margin) / (20 * $site_width) + 1e-9) \
  * 20 * $site_width}]

# Areas by end
# Each end is sized for its units at the top's limit of 30,000 cells, so
# their synthesized areas are scaled by the cells still allowed. The routed
# top grew 44% beyond its scan netlist in port, repair, hold and clock
# buffers (run top-route-4). The west end takes ingress, crossbar and return,
# the east end the table and the AXI logic; the rest lies in the spine.
set cell_limit    30000
set buffer_growth 0.44
set cell_count 0
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr cell_count
  }
}
set limit_scale [expr {max(1.0, double($cell_limit) / $cell_count)}]

proc unit_area {prefixes} {
  global buffer_growth scan_growth limit_scale
  set area 0.0
  set flops 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    foreach prefix $prefixes {
      if {[string match $prefix/* [$inst getName]]} {
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[string match DFFHQN* [$master getName]]} {
          incr flops
        }
        break
      }
    }
  }
  return [expr {$limit_scale * ($area * (1 + $buffer_growth) + $scan_growth * $flops)}]
}
proc end_width {area free_height} {
  global target_utilization site_width
  return [round_up [expr {$area / $target_utilization / $free_height}] [expr {20 * $site_width}]]
}

set west_area  [unit_area {u_ingress u_xbar u_return}]
set table_area [unit_area {u_utt}]
set axi_area   [unit_area {u_axi}]
set west_width [end_width $west_area $core_height]

# East end
# From the west: the AXI logic beside bank 3, the west table (MY, pins east),
# the table logic, the east table (R0, pins west) and a channel to the east
# edge for the AXI port wires. Both pin edges face the table logic, so that
# the read-modify-write loop through either macro stays within one column.
# The east end takes the length that the banks leave, and must hold the AXI
# logic at the target utilization.
set table_gap  [expr {max($channel, [end_width $table_area $table_height] + 2 * $halo)}]
set axi_need   [end_width $axi_area $core_height]
set east_width [expr {$core_width - $west_width - 4 * ($bank_width + $channel)}]
set axi_width  [expr {$east_width - 2 * $table_width - $table_gap - 2 * $halo - $channel}]
if {$axi_width < $axi_need} {
  error [format "the AXI logic needs %.2f um beside bank 3 and has %.2f um" $axi_need $axi_width]
}

set die_width  [expr {$core_width + 2 * $core_margin}]
initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site      $site_name
source $platform_dir/openRoad/make_tracks.tcl

# The macro stage reads the plan from here.
set plan [open $out_dir/plan.tcl w]
puts $plan "set west_width   $west_width"
puts $plan "set east_width   $east_width"
puts $plan "set axi_width    $axi_width"
puts $plan "set channel      $channel"
puts $plan "set spine_height $spine_height"
puts $plan "set table_gap    $table_gap"
puts $plan "set halo         $halo"
close $plan

set areas [synthesized_areas]
set report [open $out_dir/reports/floorplan.txt w]
puts $report [format "%-28s %10.1f um2" "standard cells, synthesized" [dict get $areas cells]]
puts $report [format "%-28s %10d"       "flip-flops"                  [dict get $areas flops]]
puts $report [format "%-28s %10d"       "cells, synthesized"          $cell_count]
puts $report [format "%-28s %10.3f"     "scale to the cell limit"     $limit_scale]
puts $report [format "%-28s %10.1f um2" "west end units"              $west_area]
puts $report [format "%-28s %10.1f um2" "table logic"                 $table_area]
puts $report [format "%-28s %10.1f um2" "AXI logic"                   $axi_area]
puts $report [format "%-28s %10.1f um"  "west end width"              $west_width]
puts $report [format "%-28s %10.1f um"  "east end width"              $east_width]
puts $report [format "%-28s %10.1f um"  "AXI width, needed"           $axi_need]
puts $report [format "%-28s %10.1f um"  "AXI width, placed"           $axi_width]
puts $report [format "%-28s %10.1f um"  "table gap"                   $table_gap]
puts $report [format "%-28s %10.1f um"  "bank width"                  $bank_width]
puts $report [format "%-28s %10.1f um"  "spine height"                $spine_height]
puts $report [format "%-28s %10.2f x %.2f um" "core outline" $core_width $core_height]
puts $report [format "%-28s %10.2f x %.2f um" "die outline"  $die_width $die_height]
puts $report [format "%-28s %10.1f"     "aspect ratio"                [expr {$die_width / $die_height}]]
puts $report [format "%-28s %10d"       "instances"                   [llength [[block] getInsts]]]
close $report
puts [exec cat $out_dir/reports/floorplan.txt]

write_checkpoint 2_floorplan
