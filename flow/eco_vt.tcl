# ============================================================================
# eco_vt.tcl          Last threshold swaps on re-extracted wires
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/electrical.tcl
source $flow_dir/corners.tcl

load_checkpoint 9_eco {slow fast}
set reports $out_dir/reports
suppress_message STA 1111
set ::clock_tree_built 1
read_constraints $sdc_file
set_flow_rc

# Extracted parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/9_eco.spef
}
read_constraints $sdc_file
report_corner_slack extracted $reports/eco_vt_before_slack.txt

# Threshold swaps
# The first round's rerouted nets left a few ps of setup and one hold miss
# of 14.1 ps at FF (run 2026-12-26-closure). A second round with new cells
# and routing rerouted the whole bank after DRT-1231 and ended with 80
# router markers, so the last misses are mended by flavour swaps only, which
# share the cells' layouts and leave every wire as it is. On a setup path the
# cell with the most delay moves one step faster, RVT to LVT to SLVT, while
# its hold slack stays above the hold margin; on a hold path the cell with
# the most setup slack moves one step slower while that stays above the
# setup margin. The hold miss of that run lay on a path of three cells, two
# of them RVT already, so the setup margin is 20 ps here, against 50 in the
# first round.
set faster       {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
set slower       {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
set setup_target 3.0
set hold_target  3.0
set setup_margin 20.0
set hold_margin  10.0
set swaps        {}

proc swap_cell {cell map} {
  global swaps
  set master [get_property $cell ref_name]
  set target [string map $map $master]
  if {$target eq $master} {
    return 0
  }
  if {[string match {clkbuf*} [get_name $cell]] || [string match {sram_clock*} [get_name $cell]]
      || [catch {replace_cell $cell $target}]} {
    return 0
  }
  lappend swaps [list [get_full_name $cell] $master $target]
  return 1
}

# Setup is repaired with the scan controls held, since the shift paths are
# timed at 100 MHz in their own mode, and hold with them free, so that the
# shift paths are repaired with the functional ones.
for {set round 0} {$round < 10} {incr round} {
  set changed 0

  # Setup
  # Paths are read in full before any slack is asked for or any cell
  # changes, since either invalidates the paths found before.
  set candidates {}
  foreach path [find_timing_paths -path_delay max -slack_max $setup_target -group_path_count 100 \
      -endpoint_path_count 1] {
    set stages   {}
    set previous ""
    foreach point [get_property $path points] {
      set pin     [get_property $point pin]
      set arrival [get_property $point arrival]
      set port    [llength [get_ports -quiet [get_full_name $pin]]]
      if {[get_property $pin direction] eq "output" && $previous ne "" && !$port} {
        lappend stages [list [get_full_name $pin] [expr {$arrival - $previous}]]
      }
      set previous $arrival
    }
    lappend candidates [list [get_full_name [get_property $path endpoint]] $stages]
  }
  set chosen {}
  foreach candidate $candidates {
    lassign $candidate endpoint stages
    set best       ""
    set best_delay 0.0
    foreach stage [lsort -real -decreasing -index 1 $stages] {
      lassign $stage pin_name delay
      set pin  [get_pins $pin_name]
      set cell [get_cells -of_objects $pin]
      if {![string match *_ASAP7_75t_SL [get_property $cell ref_name]]
          && [get_property $pin slack_min] > $hold_margin} {
        set best [get_full_name $cell]
        break
      }
    }
    if {$best eq ""} {
      puts "eco: no cell to swap on the setup path to $endpoint"
    } elseif {$best ni $chosen} {
      lappend chosen $best
    }
  }
  foreach name $chosen {
    incr changed [swap_cell [get_cells $name] $faster]
  }

  # Hold
  set held [free_scan_controls]
  set candidates {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 100 \
      -endpoint_path_count 1] {
    set outputs {}
    foreach point [lrange [get_property $path points] 1 end] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![llength [get_ports -quiet [get_full_name $pin]]]} {
        lappend outputs [get_full_name $pin]
      }
    }
    lappend candidates [list [get_full_name [get_property $path endpoint]] $outputs]
  }
  set chosen {}
  foreach candidate $candidates {
    lassign $candidate endpoint outputs
    set best       ""
    set best_slack $setup_margin
    foreach pin_name $outputs {
      set pin   [get_pins $pin_name]
      set cell  [get_cells -of_objects $pin]
      set slack [get_property $pin slack_max]
      if {[string match *_ASAP7_75t_R [get_property $cell ref_name]] || $slack <= $best_slack} {
        continue
      }
      set best       [get_full_name $cell]
      set best_slack $slack
    }
    if {$best eq ""} {
      puts "eco: no cell to swap on the hold path to $endpoint"
    } elseif {$best ni $chosen} {
      lappend chosen $best
    }
  }
  foreach name $chosen {
    incr changed [swap_cell [get_cells $name] $slower]
  }
  hold_scan_controls $held

  if {!$changed} {
    break
  }
}

report_corner_slack swapped $reports/eco_vt_slack.txt
set handle [open $reports/eco_vt_swaps.txt w]
foreach swap $swaps {
  puts $handle [format "%-48s %-28s %s" {*}$swap]
}
close $handle
puts "eco: [llength $swaps] threshold swaps"

# The final stage extracts and times the result afresh.
write_checkpoint 9_eco2
