# ============================================================================
# eco3.tcl            Third top repair: setup margin, launch skew and slew
# ============================================================================

# On the final database of run 2026-12-27-closure-5 the top missed setup by
# 34.4 ps at SS on one bank input (u_axi/fill_valid[3]_reg to u_bank3's
# fill_valid), left 109 endpoints under a 10 ps margin, and 52 pins over the
# slew limit. Both earlier repairs time the nets that they change on
# estimates, which the routed wires of the east end beat by far: nets of 1
# to 5 loads within 20 to 60 um ran 130 to 290 um in the route stage, and a
# scan enable net of 71 clock gate pins over 53 by 25 um ran 294 um on M2
# and M3 (680 ps of slew). repair_design finds those on the extracted wires
# but times the nets that it changes without wires (EST-0027), and so left
# them (run 2026-12-27-closure-5: 39 found, 10 buffers). This round
# reads the extracted wires of the second repair and
#   1. moves the clock pin of a register that launches into a setup miss to
#      an earlier point of its own branch, where the register's inputs and
#      the hold checks behind it have the time (launch skew),
#   2. buffers every net over the slew limit on its extracted wires: the
#      loads of a net with many fall into clusters behind buffers of their
#      own, and a net with few gets a strong buffer at its driver,
#   3. repairs setup to a margin of setup_margin, and hold, as the rounds
#      before it did, with the nets that it changes routed again.

source [file join [file dirname [info script]] .. load.tcl]
source $flow_dir/electrical.tcl
source $flow_dir/corners.tcl
source $flow_dir/eco_route.tcl
source $flow_dir/top/links.tcl

load_checkpoint 9_eco2 {slow fast}
source $flow_dir/top/early_views.tcl
read_early_views {slow fast}
set reports $out_dir/reports
suppress_message STA 1111
set ::clock_tree_built 1
read_constraints $sdc_file
set_flow_rc

# Extracted parasitics
# The nets that the repair changes take no estimate of their wires
# (EST-0027): estimate_parasitics -placement made ahead of the extracted
# parasitics stopped the repair on the new buffers below (EST-0104,
# inconsistent parasitics state).
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/9_eco2.spef
}
read_constraints $sdc_file
report_corner_slack extracted $reports/eco3_before_slack.txt

set setup_margin 10.0
set skew_hold_margin 10.0
set skew_steps 6

# Worst slack of a pin, or a large number where no path is timed
proc pin_slack {pin side} {
  set slack [get_property $pin $side]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
    return 1e9
  }
  return $slack
}

# 1. Launch skew
# Startpoints of the paths under the margin at SS that are top registers.
proc launch_registers {} {
  global setup_margin
  tee -quiet -variable report "report_checks -path_delay max -scenes slow -slack_max $setup_margin \
    -group_path_count 10000 -endpoint_path_count 1 -format full -digits 3"
  set registers {}
  foreach line [split $report "\n"] {
    if {[regexp {^Startpoint: (\S+)} $line -> name]} {
      set cell [get_cells -quiet $name]
      if {[llength $cell] == 1 && [[[sta::sta_to_db_inst $cell] getMaster] isSequential]
          && ![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        dict set registers $name 1
      }
    }
  }
  return [dict keys $registers]
}

proc clock_arrival_at {pin} {
  return [lindex [dict get [clock_arrivals $pin] clk slow] 0]
}

# Earlier points of a register's clock branch: {db_net arrival}, walking up
# through buffers only, never through a clock gate, skew_steps at most.
proc clock_taps {db_inst} {
  global skew_steps
  set taps {}
  set net [[$db_inst findITerm CLK] getNet]
  for {set step 0} {$step < $skew_steps} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      break
    }
    set net [[$buffer findITerm A] getNet]
    set upstream [$net getFirstOutput]
    if {$upstream eq "NULL"} {
      break
    }
    set upstream_inst [$upstream getInst]
    set pin [get_pins [$upstream_inst getName]/[[$upstream getMTerm] getName]]
    lappend taps [list $net [clock_arrival_at $pin]]
  }
  return $taps
}

# For each register, the tap that leaves the larger of the two setup
# slacks, at its outputs and at its inputs, as large as it can, if that
# beats the slack at its outputs and the hold checks from its outputs keep
# skew_hold_margin after the whole shift at SS (the shift at FF is smaller).
# Returns {register {db_net shift}}; the table goes to report_file.
proc choose_launch_skews {report_file} {
  global skew_hold_margin
  set handle [open $report_file w]
  puts $handle [format "%-48s %8s %8s %8s %8s %8s %s" register outputs inputs hold shift after tap]
  set chosen {}
  foreach name [launch_registers] {
    set cell    [get_cells $name]
    set db_inst [sta::sta_to_db_inst $cell]
    set outputs 1e9
    set inputs  1e9
    set hold    1e9
    foreach pin [get_pins -of_objects $cell] {
      set pin_name [get_property $pin lib_pin_name]
      if {[get_property $pin direction] eq "output"} {
        set outputs [expr {min($outputs, [pin_slack $pin slack_max])}]
        set hold    [expr {min($hold, [pin_slack $pin slack_min])}]
      } elseif {$pin_name ni {CLK SE}} {
        set inputs [expr {min($inputs, [pin_slack $pin slack_max])}]
      }
    }
    set arrival [clock_arrival_at [get_pins $name/CLK]]
    set best {}
    set best_value $outputs
    foreach tap [clock_taps $db_inst] {
      lassign $tap net tap_arrival
      set shift [expr {$arrival - $tap_arrival}]
      set value [expr {min($outputs + $shift, $inputs - $shift)}]
      if {$value > $best_value && $hold - $shift >= $skew_hold_margin} {
        set best [list $net $shift]
        set best_value $value
      }
    }
    if {![llength $best]} {
      puts $handle [format "%-48s %8.1f %8.1f %8.1f %8s %8s %s" $name $outputs $inputs $hold - - none]
      continue
    }
    lassign $best net shift
    dict set chosen $name $best
    puts $handle [format "%-48s %8.1f %8.1f %8.1f %8.1f %8.1f %s" $name $outputs $inputs $hold $shift \
      $best_value [$net getName]]
  }
  close $handle
  return $chosen
}

proc apply_launch_skews {chosen} {
  dict for {name tap} $chosen {
    set iterm [[sta::sta_to_db_inst [get_cells $name]] findITerm CLK]
    $iterm disconnect
    $iterm connect [lindex $tap 0]
  }
  return [dict size $chosen]
}

# 2. Slew buffers
# Nets over the slew limit on their extracted wires, with the scan controls
# free, as the sign-off counts them: {db_net 1}
proc slew_nets {} {
  set held [free_scan_controls]
  tee -quiet -variable report "report_check_types -max_slew -violators"
  hold_scan_controls $held
  set nets {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)/(\S+)\s.*\(VIOLATED\)\s*$} $line -> inst_name pin_name]} {
      continue
    }
    set pin [get_pins -quiet $inst_name/$pin_name]
    if {[llength $pin] != 1} {
      error "eco3: slew pin $inst_name/$pin_name not found in the timer"
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco3: slew pin $inst_name/$pin_name not found in the database"
    }
    set net [$iterm getNet]
    if {[$net getSigType] ni {SIGNAL}} {
      continue
    }
    dict set nets $net 1
  }
  return [dict keys $nets]
}

set slew_buffer   BUFx12f_ASAP7_75t_SL
set slew_cluster  10
set slew_count    0

proc slew_buffer_at {net x y} {
  global slew_buffer slew_count
  set name eco3_slew_[incr slew_count]
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $slew_buffer] $name]
  set output [odb::dbNet_create [block] ${name}_net]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $output
}

# Buffers for one net; the table line goes to handle. A net of slew_cluster
# loads or more has its loads sorted along the longer side of their box and
# cut into groups of slew_cluster at most, each behind a buffer at its
# centre. A smaller net gets one buffer at its driver, which takes all loads.
proc buffer_slew_net {net handle} {
  global slew_cluster
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm [microns $x] [microns $y]]
    }
  }
  if {$driver eq "NULL" || [llength [$net getBTerms]] || ![llength $loads]} {
    puts $handle [format "%-44s %5d %s" [$net getName] [llength $loads] "left: driven by a port or without loads"]
    return 0
  }
  if {[llength $loads] < $slew_cluster} {
    lassign [$driver getAvgXY] found x y
    set output [slew_buffer_at $net [microns $x] [microns $y]]
    foreach load $loads {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $output
    }
    puts $handle [format "%-44s %5d %s" [$net getName] [llength $loads] "1 buffer at the driver"]
    return 1
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 1 : 2}] $loads]
  set groups [expr {int(ceil([llength $sorted] / double($slew_cluster)))}]
  set size   [expr {int(ceil([llength $sorted] / double($groups)))}]
  for {set first 0} {$first < [llength $sorted]} {incr first $size} {
    set group [lrange $sorted $first [expr {$first + $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    set output [slew_buffer_at $net $x $y]
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $output
    }
  }
  puts $handle [format "%-44s %5d %s" [$net getName] [llength $loads] "$groups buffers, one a group"]
  return $groups
}

proc buffer_slew_nets {nets report_file} {
  set handle [open $report_file w]
  puts $handle [format "%-44s %5s %s" net loads action]
  set added 0
  foreach net $nets {
    incr added [buffer_slew_net $net $handle]
  }
  close $handle
  return $added
}

# The skews and slew nets are chosen on the extracted wires, before any
# change. The changes go in inside repair_routed's incremental window, after
# it has recorded the nets' footprints and before its first repair, so that
# the new buffers are legalized as new cells and every net that they touch
# is routed again: on its first call of repair_design, which is wrapped for
# that once. Its setup repair runs to setup_margin in place of 0.
set launch_skews [choose_launch_skews $reports/eco3_launch_skew.txt]
puts [exec cat $reports/eco3_launch_skew.txt]
set slew_list [slew_nets]
puts "eco3: [dict size $launch_skews] launch skews, [llength $slew_list] nets over the slew limit"

rename repair_design repair_design_of_resizer
proc repair_design {args} {
  rename repair_design {}
  rename repair_design_of_resizer repair_design
  puts "eco3: [apply_launch_skews $::launch_skews] clock pins moved to earlier taps"
  puts "eco3: [buffer_slew_nets $::slew_list $::reports/eco3_slew_buffers.txt] slew buffers"
  puts [exec cat $::reports/eco3_slew_buffers.txt]
  repair_design {*}$args
}

rename repair_timing repair_timing_of_resizer
proc repair_timing {args} {
  set index [lsearch -exact $args -setup_margin]
  if {$index >= 0} {
    lset args [expr {$index + 1}] $::setup_margin
  }
  repair_timing_of_resizer {*}$args
}

repair_routed $reports 9_eco3 10 1 -resistance_aware

# repair_routed wrote the checkpoint; the final stage times the result afresh.
