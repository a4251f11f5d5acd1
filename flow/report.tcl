# ============================================================================
# report.tcl          Timing, area and cell reports of the placed design
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/electrical.tcl

load_checkpoint 7_place
estimate_parasitics -placement
set reports $out_dir/reports

# Timing
report_checks -path_delay max -path_group clk -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin net} -digits 1 > $reports/timing.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin net} -digits 1 > $reports/timing_hold.txt
report_checks -path_delay max -group_path_count 200 -format end > $reports/timing_endpoints.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/timing_groups.txt

# Electrical limits
set electrical [electrical_violations $reports/electrical.txt]

# Cell counts
set core [[block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
array set count {instances 0 flops 0 buffers 0 taps 0 macros 0 slvt 0 lvt 0 rvt 0}
set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  incr count(instances)
  if {[$master isBlock]} {
    incr count(macros)
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr count(taps)
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match SDFH* $name] || [string match DFF* $name]} {
    incr count(flops)
  }
  if {[string match BUF* $name] || [string match HB* $name]} {
    incr count(buffers)
  }
  switch -glob $name {
    *_ASAP7_75t_SL {incr count(slvt)}
    *_ASAP7_75t_L  {incr count(lvt)}
    *_ASAP7_75t_R  {incr count(rvt)}
  }
}
set logic_cells [expr {$count(instances) - $count(taps) - $count(macros)}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

# Summary
set summary [open $reports/summary.txt w]
puts $summary [format "%-28s %s"    "design"              $design]
puts $summary [format "%-28s %s"    "stage"               "placed, ideal clocks, $flow_mode mode, slow corner"]
puts $summary [format "%-28s %.1f ps" "worst setup slack" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-28s %.1f ps" "total negative slack" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "%-28s %.1f ps" "worst hold slack"  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "%-28s %d"    "max slew violations" [dict get $electrical slew]]
puts $summary [format "%-28s %d"    "max capacitance violations" [dict get $electrical capacitance]]
puts $summary [format "%-28s %d"    "max fanout violations" [dict get $electrical fanout]]
puts $summary [format "%-28s %d"    "instances"           $count(instances)]
puts $summary [format "%-28s %d"    "standard cells"      $logic_cells]
puts $summary [format "%-28s %d"    "flip-flops"          $count(flops)]
puts $summary [format "%-28s %d"    "buffers"             $count(buffers)]
puts $summary [format "%-28s %d"    "taps and end caps"   $count(taps)]
puts $summary [format "%-28s %d"    "macros"              $count(macros)]
puts $summary [format "%-28s %.1f %%" "SLVT share"        [expr {100.0 * $count(slvt) / $logic_cells}]]
puts $summary [format "%-28s %.1f %%" "LVT share"         [expr {100.0 * $count(lvt) / $logic_cells}]]
puts $summary [format "%-28s %.1f um2" "cell area"        $cell_area]
puts $summary [format "%-28s %.1f um2" "macro area"       $macro_area]
puts $summary [format "%-28s %.1f um2" "core area"        $core_area]
puts $summary [format "%-28s %.1f %%" "utilization"       $utilization]
close $summary
puts [exec cat $reports/summary.txt]
