# ============================================================================
# eco9.tcl            Routed clock edit for setup at the capturing side
# ============================================================================

# After the clock edit that brings the port registers into the sign-off's
# window (flow/top/eco7.tcl) and its swaps (flow/top/eco8.tcl), the top's
# setup margin at SS was +2.5 ps against the 8.5 ps that the top is to keep
# (run 2026-12-27-closure-7). The paths under the margin are not long in
# logic; they are captured early:
#   - req0_valid into the enables of the head and tail clock gates of
#     u_ingress port 0, gates that the tree reaches some 50 ps before the
#     mean arrival that the input budget counts from;
#   - the AXI read-address selection of u_axi, launched by registers behind
#     six delay buffers of the tree stage's leaf balance and captured by
#     axi_araddr registers near the mean.
# Moving the launching register one stage earlier did not help: the other
# registers of its leaf launch the same endpoints (trial on a copy of this
# database, recorded with run 2026-12-28-closure-8). This round therefore
# delays the capturing side only. Each endpoint under its margin at SS gets
# ceil((margin - slack) / insert_step) delay buffers in front of its clock
# pin:
#   a clock gate:  in front of the gate, if the port registers behind it stay
#                  within aim_ps of the mean arrival after insert_shift each and the setup from the
#                  registers behind it keeps setup_floor;
#   a register:    a buffer chain of its own, on the same conditions.
# Hold is repaired by repair_routed's hold repair alone; its setup and slew
# repairs are held off, since a resize there routes long nets again (run
# 2026-12-27-closure-6). The threshold swaps of flow/top/eco4.tcl follow on
# the extracted wires (flow/top/eco10.tcl).

source [file join [file dirname [info script]] .. load.tcl]
source $flow_dir/electrical.tcl
source $flow_dir/corners.tcl
source $flow_dir/eco_route.tcl
source $flow_dir/top/links.tcl
source $flow_dir/top/clock.tcl

load_checkpoint 9_eco8 {slow fast}
source $flow_dir/top/early_views.tcl
read_early_views {slow fast}
set reports $out_dir/reports
suppress_message STA 1111
set ::clock_tree_built 1
read_constraints $sdc_file
set_flow_rc

# The threshold swaps of flow/top/eco8.tcl changed no wire, so the
# parasitics extracted from the clock edit hold for its result.
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/9_eco7.spef
}
read_constraints $sdc_file
report_corner_slack extracted $reports/eco9_before_slack.txt

# margin_ps:   endpoints under it at SS are moved, and it is the aim
# input_margin_ps: the same for paths from input ports; the sign-off times
#              them behind its own input driver, which gave 1.7 ps less than
#              this flow on req0_valid into u_ingress (run
#              2026-12-28-closure-8, first build of this stage)
# aim_ps:      port registers stay this close to the mean arrival
#              (the sign-off allows 50 ps; the rest covers a buffer that
#              moves its sink more than insert_shift)
# setup_floor: setup left at the outputs of the registers that a move delays
# insert_step: the least that one inserted buffer delays its sink at SS, and
# insert_shift: the most, for the window: 24.3 to 26.2 ps on the extracted
#              wires of run 2026-12-28-closure-8 (first build, 17 buffers)
set skew_clock  clk
set margin_ps   10.0
set input_margin_ps 12.0
set aim_ps      42.0
set setup_floor 10.0
set insert_step 24.0
set insert_shift 27.0
set insert_cell BUFx4_ASAP7_75t_L
proc pin_slack {pin side} {
  set slack [get_property $pin $side]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
    return 1e9
  }
  return $slack
}

proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock]
                && ![string match ICG* [$master getName]]}]
}

# Registers on port paths: flops whose data input an input port reaches
# through logic, or whose output reaches an output port, clocks aside.
# Scan inputs of flops do not count, as in the functional modes.
proc port_registers {} {
  set registers {}
  foreach direction {INPUT OUTPUT} {
    set front {}
    foreach bterm [[block] getBTerms] {
      if {[$bterm getIoType] eq $direction && [$bterm getName] ni {clk ring_clk}
          && [$bterm getNet] ne "NULL"} {
        lappend front [$bterm getNet]
      }
    }
    set seen {}
    while {[llength $front]} {
      set next {}
      foreach net $front {
        if {[dict exists $seen $net]} {
          continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {$direction eq "INPUT"} {
            if {![$iterm isInputSignal]} {
              continue
            }
            if {[$master isSequential] || [$master isBlock]} {
              if {[is_flop $inst] && [[$iterm getMTerm] getName] ni {SI SE CLK}} {
                dict set registers [$inst getName] 1
              }
              continue
            }
            foreach other [$inst getITerms] {
              if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                lappend next [$other getNet]
              }
            }
          } else {
            if {![$iterm isOutputSignal]} {
              continue
            }
            if {[$master isSequential] || [$master isBlock]} {
              if {[is_flop $inst]} {
                dict set registers [$inst getName] 1
              }
              continue
            }
            foreach other [$inst getITerms] {
              if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
                lappend next [$other getNet]
              }
            }
          }
        }
      }
      set front $next
    }
  }
  return [dict keys $registers]
}

# Rising arrival of skew_clock at a pin, {slow fast} in ps
proc arrival_pair {pin} {
  global skew_clock
  set arrivals [clock_arrivals [list $pin]]
  if {![dict exists $arrivals $skew_clock]} {
    return {}
  }
  return [list [lindex [dict get $arrivals $skew_clock slow] 0] [lindex [dict get $arrivals $skew_clock fast] 0]]
}

# Mean arrival at the flops of skew_clock, {slow fast}
proc mean_arrival {} {
  global skew_clock
  set pins {}
  foreach inst [[block] getInsts] {
    if {[is_flop $inst] && [$inst findITerm CLK] ne "NULL"} {
      lappend pins [get_pins [$inst getName]/CLK]
    }
  }
  set arrivals [dict get [clock_arrivals $pins] $skew_clock]
  set mean {}
  foreach corner {slow fast} {
    set values [dict get $arrivals $corner]
    lappend mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $mean
}

# Worst setup and hold slack at a register's data inputs and at its outputs
proc register_slacks {name} {
  set in_setup 1e9
  set in_hold  1e9
  set out_setup 1e9
  set out_hold  1e9
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set pin_name [get_property $pin lib_pin_name]
    if {[get_property $pin direction] eq "output"} {
      set out_setup [expr {min($out_setup, [pin_slack $pin slack_max])}]
      set out_hold  [expr {min($out_hold, [pin_slack $pin slack_min])}]
    } elseif {$pin_name ni {CLK SE SI}} {
      set in_setup [expr {min($in_setup, [pin_slack $pin slack_max])}]
      set in_hold  [expr {min($in_hold, [pin_slack $pin slack_min])}]
    }
  }
  return [list $in_setup $in_hold $out_setup $out_hold]
}

# Every port register on a net, with its arrivals and slacks: a move shifts
# them all, the ones inside the window too.
proc group_members {driver} {
  global port_set
  set members {}
  set inst [[block] findInst $driver]
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal]} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      set name [[$iterm getInst] getName]
      if {[$iterm isInputSignal] && [dict exists $port_set $name]} {
        dict set members $name [concat [arrival_pair [get_pins $name/CLK]] [register_slacks $name]]
      }
    }
  }
  return $members
}

# Extremes of a group at SS and the room that its registers' setup leaves:
# {earliest latest room_later room_earlier}. Later costs the outputs'
# setup, earlier the inputs'.
proc group_room {members} {
  set earliest 1e9
  set latest -1e9
  set room_later 1e9
  set room_earlier 1e9
  dict for {name values} $members {
    lassign $values slow fast in_setup in_hold out_setup out_hold
    set earliest [expr {min($earliest, $slow)}]
    set latest   [expr {max($latest, $slow)}]
    set room_later   [expr {min($room_later, $out_setup)}]
    set room_earlier [expr {min($room_earlier, $in_setup)}]
  }
  return [list $earliest $latest $room_later $room_earlier]
}

set insert_count 0
proc insert_delays {input loads count x y} {
  global insert_count insert_cell
  set net $input
  for {set i 0} {$i < $count} {incr i} {
    set net [clock_buffer eco9_clk_delay_[incr insert_count] $insert_cell $net $x $y]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

# Endpoints under the larger margin at SS: {startpoint endpoint slack}
proc near_paths {} {
  global margin_ps input_margin_ps
  set limit [expr {max($margin_ps, $input_margin_ps)}]
  tee -quiet -variable report "report_checks -path_delay max -scenes slow -slack_max $limit \
    -group_path_count 10000 -endpoint_path_count 1 -format full -digits 3"
  set paths {}
  set start ""
  set end ""
  foreach line [split $report "\n"] {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} { continue }
    if {[regexp {^Endpoint: (\S+)} $line -> end]} { continue }
    if {[regexp {^\s+(-?[\d.]+)\s+slack} $line -> slack]} {
      lappend paths [list $start $end $slack]
    }
  }
  return $paths
}

# Setup moves: each capturing clock gate or flop under its margin at SS takes
# delay buffers, where the registers behind it keep setup_floor at their
# outputs and port registers stay within aim_ps of the mean arrival.
proc choose_setup_moves {report_file} {
  global port_set mean aim_ps setup_floor insert_step insert_shift margin_ps input_margin_ps
  set registers [port_registers]
  set port_set {}
  foreach name $registers { dict set port_set $name 1 }
  set mean [mean_arrival]
  lassign $mean mean_slow mean_fast
  set paths [near_paths]
  set handle [open $report_file w]
  puts $handle [format "%-52s %-56s %7s %7s  %s" start end slack after move]
  set moves {}
  set capture {}
  foreach path $paths {
    lassign $path start end slack
    set after $slack
    set move ""
    set cell [get_cells -quiet $end]
    set margin [expr {[llength [get_ports -quiet $start]] ? $input_margin_ps : $margin_ps}]
    if {$after < $margin && [llength $cell] == 1 && ![dict exists $capture $end]} {
      dict set capture $end 1
      set inst [sta::sta_to_db_inst $cell]
      # The database keeps the escapes of bus indices in instance names
      # (u_axi/axi_araddr\[7\]_reg), the timer's report drops them: the port
      # registers are looked up by the database's name.
      set db_name [$inst getName]
      set master [[$inst getMaster] getName]
      set count [expr {int(ceil(($margin - $after) / $insert_step))}]
      set gain [expr {$count * $insert_step}]
      set shift [expr {$count * $insert_shift}]
      if {[string match ICG* $master]} {
        set members [group_members [$inst getName]]
        set latest $mean_slow
        set room_later 1e9
        if {[dict size $members]} {
          lassign [group_room $members] earliest latest room_later room_earlier
        }
        if {$latest + $shift <= $mean_slow + $aim_ps && $room_later - $shift >= $setup_floor} {
          lappend moves [list gate_delay [$inst getName] $count {}]
          set after [expr {$after + $gain}]
          append move "gate delay $count"
        } else {
          append move "gate: no room"
        }
      } elseif {[is_flop $inst]} {
        lassign [register_slacks $end] in_setup in_hold out_setup out_hold
        set arrival [lindex [arrival_pair [get_pins $end/CLK]] 0]
        if {(![dict exists $port_set $db_name] || $arrival + $shift <= $mean_slow + $aim_ps)
            && $out_setup - $shift >= $setup_floor} {
          set driver [[[[[$inst findITerm CLK] getNet] getFirstOutput] getInst] getName]
          lappend moves [list sink_delay $driver $count [list [$inst getName]]]
          set after [expr {$after + $gain}]
          append move "capture delay $count"
        } else {
          append move "capture: no room"
        }
      }
    }
    puts $handle [format "%-52s %-56s %7.1f %7.1f  %s" $start $end $slack $after $move]
  }
  close $handle
  return $moves
}

proc apply_moves {moves} {
  foreach move $moves {
    lassign $move kind name detail sinks
    switch $kind {
      gate_delay {
        set iterm [[[block] findInst $name] findITerm CLK]
        lassign [$iterm getAvgXY] found x y
        insert_delays [$iterm getNet] [list $iterm] $detail [microns $x] [microns $y]
      }
      sink_delay {
        set loads {}
        set x 0
        set y 0
        foreach sink $sinks {
          set iterm [[[block] findInst $sink] findITerm CLK]
          lappend loads $iterm
          lassign [$iterm getAvgXY] found sink_x sink_y
          set x [expr {$x + $sink_x}]
          set y [expr {$y + $sink_y}]
        }
        set x [microns [expr {$x / [llength $loads]}]]
        set y [microns [expr {$y / [llength $loads]}]]
        insert_delays [[lindex $loads 0] getNet] $loads $detail $x $y
      }
    }
  }
  return [llength $moves]
}

set moves [choose_setup_moves $reports/eco9_setup_skew.txt]
puts [exec cat $reports/eco9_setup_skew.txt]

# repair_routed's first call of repair_design makes the moves; its setup and
# slew repairs are held off and its hold repair runs.
proc repair_design {args} {
  puts "eco9: [apply_moves $::moves] clock moves"
}
rename repair_timing repair_timing_of_resizer
proc repair_timing {args} {
  if {"-hold" in $args} {
    repair_timing_of_resizer {*}$args
  }
}
proc upsize_slew_drivers {} {}
repair_routed $reports 9_eco9 5 1 -resistance_aware

# repair_routed wrote the checkpoint; the swaps and the final stage time the
# result afresh.
