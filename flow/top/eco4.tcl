# ============================================================================
# eco4.tcl            Last top threshold swaps on re-extracted wires
# ============================================================================

# The third repair met its setup margin in its own estimate, but the nets
# that it routed again came out longer than before: a register output of
# u_evict_slice[0] on the spine, whose load the repair had sized up, ran
# 155 um against 125 before, 43 um of it on M2 (338.7 ps of slew), and its
# path to u_evict_east[0] missed setup by 73.1 ps at SS (run
# 2026-12-27-closure-6). Another round of new cells and routing would
# route nets again as well, so this one swaps flavours only: they share the
# cells' layouts and leave every wire as it is.
#   Setup: on each path under setup_target at SS, every LVT or RVT cell of
#   the data path and the capturing register move to their SLVT flavours,
#   unless the cell's output, or the register's D, has less than
#   hold_margin of hold slack.
#   Slew: the driver of each pin over the slew limit moves to its SLVT
#   flavour, which drives harder, under the same hold rule.
#   Hold: on each path under hold_target at FF, the cell with the most setup
#   slack at its output moves one step slower, SLVT to LVT to RVT, while
#   that slack stays above setup_margin. A cell moved for setup or slew stays.

source [file join [file dirname [info script]] .. load.tcl]
source $flow_dir/electrical.tcl
source $flow_dir/corners.tcl

load_checkpoint 9_eco3 {slow fast}
source $flow_dir/top/early_views.tcl
read_early_views {slow fast}
set reports $out_dir/reports
suppress_message STA 1111
set ::clock_tree_built 1
read_constraints $sdc_file
set_flow_rc

foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/9_eco3.spef
}
read_constraints $sdc_file
report_corner_slack extracted $reports/eco4_before_slack.txt

set setup_target 10.0
set hold_margin  15.0
set hold_target  3.0
set setup_margin 30.0
set faster       {_ASAP7_75t_L _ASAP7_75t_SL _ASAP7_75t_R _ASAP7_75t_SL}
set slower       {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
set swaps        {}

proc swap_to {name master map} {
  global swaps
  set target [string map $map $master]
  if {$target eq $master} {
    return 0
  }
  replace_cell [get_cells $name] $target
  dict set swaps $name [list $master $target]
  return 1
}

# Paths are read from the timer's report, since reading the points of a path
# found by find_timing_paths stops OpenSTA on this level (flow/top/eco.tcl).
for {set round 0} {$round < 5} {incr round} {
  tee -quiet -variable report "report_checks -path_delay max -scenes slow -slack_max $setup_target \
    -group_path_count 2000 -endpoint_path_count 1 -digits 1"
  set chosen {}
  set paths  0
  foreach line [split $report "\n"] {
    if {[string match "Startpoint:*" [string trim $line]]} {
      incr paths
    }
    if {![regexp {\s(\S+)/(\S+) \((\S+_ASAP7_75t_(?:L|R))\)$} $line -> name pin master]} {
      continue
    }
    if {[dict exists $chosen $name]} {
      continue
    }
    set pin_object [get_pins $name/$pin]
    set direction  [get_property $pin_object direction]
    if {$direction eq "input" && [get_property $pin_object lib_pin_name] eq "D"} {
      # The capturing register: its SLVT flavour needs less setup time.
      if {[get_property $pin_object slack_min] >= $hold_margin} {
        dict set chosen $name $master
      }
      continue
    }
    if {$direction ne "output" || [get_property $pin_object slack_min] < $hold_margin} {
      continue
    }
    dict set chosen $name $master
  }
  set changed 0
  dict for {name master} $chosen {
    incr changed [swap_to $name $master $faster]
  }
  puts "eco4 setup round $round: $paths paths, $changed swaps"
  if {!$changed} {
    break
  }
}

# Slew drivers, with the scan controls free, as the sign-off counts them
set held [free_scan_controls]
tee -quiet -variable report "report_check_types -max_slew -violators"
hold_scan_controls $held
set changed 0
foreach line [split $report "\n"] {
  if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set net [get_nets -of_objects [get_pins $pin_name]]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    set cell   [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(L|R)$} $master] && [get_property $driver slack_min] >= $hold_margin} {
      incr changed [swap_to [get_full_name $cell] $master $faster]
    }
  }
}
puts "eco4: $changed slew drivers swapped"

for {set round 0} {$round < 5} {incr round} {
  tee -quiet -variable report "report_checks -path_delay min -scenes fast -slack_max $hold_target \
    -group_path_count 1000 -endpoint_path_count 1 -digits 1"
  set chosen {}
  set best   ""
  set paths  0
  foreach line [split $report "\n"] {
    if {[string match "Startpoint:*" [string trim $line]]} {
      incr paths
      set best ""
      set best_slack $setup_margin
    }
    if {[string match "*data arrival time*" $line] && $best ne ""} {
      dict set chosen [lindex $best 0] [lindex $best 1]
      set best ""
    }
    if {![regexp {\s(\S+)/(\S+) \((\S+_ASAP7_75t_(?:SL|L))\)$} $line -> name pin master]} {
      continue
    }
    if {[dict exists $swaps $name] || [dict exists $chosen $name]} {
      continue
    }
    set pin_object [get_pins $name/$pin]
    if {[get_property $pin_object direction] ne "output"} {
      continue
    }
    set slack [get_property $pin_object slack_max]
    if {$slack > $best_slack} {
      set best [list $name $master]
      set best_slack $slack
    }
  }
  set changed 0
  dict for {name master} $chosen {
    incr changed [swap_to $name $master $slower]
  }
  puts "eco4 hold round $round: $paths paths, $changed swaps"
  if {!$changed} {
    break
  }
}

set handle [open $reports/eco4_swaps.txt w]
dict for {name swap} $swaps {
  puts $handle [format "%-56s %-28s %s" $name {*}$swap]
}
close $handle
report_corner_slack swapped $reports/eco4_after_slack.txt
puts "eco4: [dict size $swaps] threshold swaps"
puts "electrical violations: [electrical_violations $reports/eco4_electrical.txt]"

# The final stage extracts and times the result afresh.
write_checkpoint 9_eco4
