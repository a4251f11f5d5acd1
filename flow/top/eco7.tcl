# ============================================================================
# eco7.tcl            Routed clock edit: port registers into the skew window
# ============================================================================

# Port budgets count from the mean clock arrival at the registers, and the
# sign-off holds every register on a port path within 50 ps of that mean at
# each corner (ASAP7: 5% of the period). On the final top of run
# 2026-12-27-closure-6 the clk port registers spread from 618.0 to 742.5 ps
# at SS against a mean of 680.0: the tail pointers of u_utt's fifth source
# queue sat behind clock gates that the tree had delayed by chains of five
# buffers, and the response registers of u_return behind gates on an early
# leaf (42 of 1,640 over at SS, 8 at TT). This round moves whole groups, a
# clock gate or leaf and the port registers behind it, and leaves the
# tree above them as it is:
#   late behind a gate:  its delay buffers are taken out, nearest first,
#                        as many as bring the group's latest to aim_ps;
#   late on a buffer:    the register's clock pin moves to the buffer's
#                        input net (one stage earlier);
#   early behind a gate: delay buffers go in front of the gate's clock pin;
#   early on a buffer:   the early port registers take a delay buffer of
#                        their own.
# A move is made only where the registers' setup at the side that the move
# shortens keeps setup_floor at SS; the hold that it shortens is repaired by
# repair_routed's hold repair. The edits are made inside repair_routed's
# incremental window, so that the new buffers are legalized and every net
# that they touch is routed again; its setup and slew repairs are held off,
# since a resize there routes long nets again (run 2026-12-27-closure-6).
# The threshold swaps of flow/top/eco4.tcl follow on the extracted wires
# (flow/top/eco8.tcl).

source [file join [file dirname [info script]] .. load.tcl]
source $flow_dir/electrical.tcl
source $flow_dir/corners.tcl
source $flow_dir/eco_route.tcl
source $flow_dir/top/links.tcl
source $flow_dir/top/clock.tcl

load_checkpoint 9_eco6 {slow fast}
source $flow_dir/top/early_views.tcl
read_early_views {slow fast}
set reports $out_dir/reports
suppress_message STA 1111
set ::clock_tree_built 1
read_constraints $sdc_file
set_flow_rc

# The threshold swaps of flow/top/eco6.tcl changed no wire, so the
# parasitics extracted from the last routed edit hold for its result.
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/9_eco5.spef
}
read_constraints $sdc_file
report_corner_slack extracted $reports/eco7_before_slack.txt

set skew_clock  clk
set act_ps      38.0
set aim_ps      30.0
set setup_floor 10.0
set insert_step 20.0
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

# The clock buffers of the flow's delay chains in front of a gate: each
# buffer with the gate or the next one as its only load, nearest first,
# as {db_inst {slow fast} at its input}.
proc delay_chain {gate_inst} {
  set chain {}
  set iterm [$gate_inst findITerm CLK]
  while {1} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
      break
    }
    set buffer [$driver getInst]
    if {![regexp {^(eco7_)?clk_delay_\d+$} [$buffer getName]]} {
      break
    }
    set iterm [$buffer findITerm A]
    lappend chain [list $buffer [arrival_pair [get_pins [$buffer getName]/A]]]
  }
  return $chain
}

# Port registers outside act_ps, grouped by the instance that drives their
# clock pin: {driver {register {slow fast in_setup in_hold out_setup out_hold}}}
proc outlying_groups {registers mean} {
  global act_ps
  set groups {}
  lassign $mean mean_slow mean_fast
  foreach name $registers {
    set pair [arrival_pair [get_pins $name/CLK]]
    if {![llength $pair]} {
      continue
    }
    lassign $pair slow fast
    if {abs($slow - $mean_slow) <= $act_ps && abs($fast - $mean_fast) <= $act_ps} {
      continue
    }
    set net [[[sta::sta_to_db_inst [get_cells $name]] findITerm CLK] getNet]
    set driver [[[$net getFirstOutput] getInst] getName]
    dict set groups $driver $name [concat $pair [register_slacks $name]]
  }
  return $groups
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
    set net [clock_buffer eco7_clk_delay_[incr insert_count] $insert_cell $net $x $y]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

proc bypass_chain {gate_inst count} {
  set iterm [$gate_inst findITerm CLK]
  for {set i 0} {$i < $count} {incr i} {
    set net [$iterm getNet]
    set buffer [[$net getFirstOutput] getInst]
    set input [[$buffer findITerm A] getNet]
    $iterm disconnect
    $iterm connect $input
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# Chosen moves, as a list of {kind driver detail}; the table goes to file.
proc choose_moves {report_file} {
  global port_set mean act_ps aim_ps setup_floor insert_step
  set registers [port_registers]
  set port_set {}
  foreach name $registers {
    dict set port_set $name 1
  }
  set mean [mean_arrival]
  lassign $mean mean_slow mean_fast
  set handle [open $report_file w]
  puts $handle [format "port registers %d, mean arrival %.1f ps at SS, %.1f ps at FF; act beyond %.0f ps, aim %.0f ps" \
    [llength $registers] $mean_slow $mean_fast $act_ps $aim_ps]
  puts $handle [format "%-56s %5s %8s %8s %8s %8s %8s  %s" driver regs earliest latest shift after room move]
  set moves {}
  dict for {driver outliers} [outlying_groups $registers $mean] {
    set inst [[block] findInst $driver]
    set gate [string match ICG* [[$inst getMaster] getName]]
    set members [expr {$gate ? [group_members $driver] : $outliers}]
    lassign [group_room $members] earliest latest room_later room_earlier
    set late [expr {$latest - $mean_slow > $act_ps}]
    set move none
    set shift 0.0
    if {$late && $gate} {
      # Take out delay buffers, nearest first, until the latest is at aim_ps.
      set need [expr {$latest - $mean_slow - $aim_ps}]
      set at_gate [lindex [arrival_pair [get_pins $driver/CLK]] 0]
      set count 0
      foreach link [delay_chain $inst] {
        incr count
        set shift [expr {$at_gate - [lindex $link 1 0]}]
        if {$shift >= $need} {
          break
        }
      }
      if {$count > 0 && $earliest - $shift >= $mean_slow - $aim_ps && $room_earlier - $shift >= $setup_floor} {
        set move "bypass $count"
        lappend moves [list bypass $driver $count]
      }
    } elseif {$late && [string match BUF* [[$inst getMaster] getName]]} {
      # One stage earlier: the register's clock pin on the buffer's input net.
      foreach name [dict keys $outliers] {
        set slow [lindex [dict get $outliers $name] 0]
        set room [lindex [dict get $outliers $name] 2]
        set shift [expr {$slow - [lindex [arrival_pair [get_pins $driver/A]] 0]}]
        if {$slow - $shift >= $mean_slow - $aim_ps && $room - $shift >= $setup_floor} {
          lappend moves [list tap $name $driver]
          set move "tap"
        }
      }
    } elseif {!$late} {
      set need [expr {$mean_slow - $aim_ps - $earliest}]
      set count [expr {int(ceil($need / $insert_step))}]
      set shift [expr {$count * $insert_step}]
      if {$latest + $shift <= $mean_slow + $aim_ps && $room_later - $shift >= $setup_floor} {
        set move "delay $count"
        lappend moves [list [expr {$gate ? "gate_delay" : "sink_delay"}] $driver $count [dict keys $outliers]]
      }
    }
    puts $handle [format "%-56s %5d %8.1f %8.1f %8.1f %8.1f %8.1f  %s" $driver [dict size $members] \
      $earliest $latest $shift [expr {$late ? $latest - $shift : $earliest + $shift}] \
      [expr {$late ? $room_earlier : $room_later}] $move]
  }
  close $handle
  return $moves
}

proc apply_moves {moves} {
  foreach move $moves {
    lassign $move kind name detail sinks
    switch $kind {
      bypass {
        bypass_chain [[block] findInst $name] $detail
      }
      tap {
        set iterm [[[block] findInst $name] findITerm CLK]
        set buffer [[$iterm getNet] getFirstOutput]
        $iterm disconnect
        $iterm connect [[[$buffer getInst] findITerm A] getNet]
      }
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

set moves [choose_moves $reports/eco7_port_skew.txt]
puts [exec cat $reports/eco7_port_skew.txt]

# repair_routed's first call of repair_design makes the moves; its setup and
# slew repairs are held off and its hold repair runs.
proc repair_design {args} {
  puts "eco7: [apply_moves $::moves] clock moves"
}
rename repair_timing repair_timing_of_resizer
proc repair_timing {args} {
  if {"-hold" in $args} {
    repair_timing_of_resizer {*}$args
  }
}
proc upsize_slew_drivers {} {}

repair_routed $reports 9_eco7 5 1 -resistance_aware

# repair_routed wrote the checkpoint; the swaps and the final stage time the
# result afresh.
