# ============================================================================
# eco11.tcl           Hold buffers taken off setup paths that have hold to spare
# ============================================================================

# After the setup clock edit (flow/top/eco9.tcl) and its swaps (flow/top/
# eco10.tcl), the endpoints that remain under the setup margin at SS are those
# that no clock move can serve: port registers, which must stay in the
# sign-off's skew window. On run 2026-12-28-handshake the worst was
# axi_rvalid into u_axi/credit_q[0][1] (-11.9 ps at SS on the extracted wires
# of flow/top/eco8.tcl). Its path holds a hold buffer of an earlier routed
# repair (u_axi/hold40236, 23.2 ps at SS) whose worst hold path, into
# u_axi/r_second_q, kept 25.8 ps at FF with the buffer's 12.8 ps in it: the
# buffer was placed while the banks' clock pins still led by the tree stage's
# estimate, and the later stages left it more than it needs.
#
# This round takes such buffers off. A buffer made by a hold repair (named
# hold<N>) on the path of an endpoint under margin_ps at SS goes when, at
# each corner, the worst hold slack through its output less its cost (its
# input's arrival to the arrival at its load on that hold path) keeps
# hold_keep. Its loads join its input's net. Hold is then repaired by
# repair_routed's hold repair alone, with its margin below hold_keep, so that
# it puts back no buffer that this round took off; setup and slew repairs
# are held off, as in flow/top/eco9.tcl.

source [file join [file dirname [info script]] .. load.tcl]
source $flow_dir/electrical.tcl
source $flow_dir/corners.tcl
source $flow_dir/eco_route.tcl
source $flow_dir/top/links.tcl
source $flow_dir/top/clock.tcl

load_checkpoint 9_eco10 {slow fast}
source $flow_dir/top/early_views.tcl
read_early_views {slow fast}
set reports $out_dir/reports
suppress_message STA 1111
set ::clock_tree_built 1
read_constraints $sdc_file
set_flow_rc

# The threshold swaps of flow/top/eco10.tcl changed no wire, so the
# parasitics extracted from the setup clock edit hold for its result.
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/9_eco9.spef
}
read_constraints $sdc_file
report_corner_slack extracted $reports/eco11_before_slack.txt

# margin_ps: endpoints under it at SS are searched, as in flow/top/eco9.tcl
# hold_keep: hold slack that each corner keeps once a buffer is off
# hold_margin: repair_routed's hold margin, below hold_keep
set margin_ps   10.0
set hold_keep   8.0
set hold_margin 5

# Worst hold path through a pin at a corner: {slack cost}, where cost is the
# time from the buffer's input to the pin after its output on that path.
proc hold_through {buffer corner} {
  set paths [find_timing_paths -through [get_pins $buffer/Y] -path_delay min \
               -scenes $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    return {}
  }
  set path [lindex $paths 0]
  set input ""
  set after ""
  set next 0
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {$next} {
      set after [get_property $point arrival]
      break
    }
    if {$name eq "$buffer/A"} {
      set input [get_property $point arrival]
    } elseif {$name eq "$buffer/Y"} {
      set next 1
    }
  }
  if {$input eq "" || $after eq ""} {
    return {}
  }
  return [list [get_property $path slack] [expr {$after - $input}]]
}

# A buffer that a hold repair made: named hold<N>, one input A and one
# output Y, whose output net drives no port.
proc is_hold_buffer {name} {
  if {![regexp {(^|/)hold\d+$} $name]} {
    return 0
  }
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} {
    return 0
  }
  if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} {
    return 0
  }
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    return 0
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  return [expr {[llength [[$output getNet] getBTerms]] == 0}]
}

proc choose_removals {report_file} {
  global margin_ps hold_keep
  # A later search frees the paths of an earlier one, so each path is read
  # into names and figures before any hold path is searched.
  set ends {}
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $margin_ps \
                  -group_path_count 10000 -endpoint_path_count 1] {
    set buffers {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[is_hold_buffer $name]} {
          lappend buffers $name
        }
      }
    }
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $buffers]
  }
  set handle [open $report_file w]
  puts $handle [format "%-56s %7s  %-26s %8s %8s %8s %8s  %s" endpoint slack buffer \
                  hold_ss cost_ss hold_ff cost_ff decision]
  set chosen {}
  set judged {}
  foreach end $ends {
    lassign $end endpoint slack buffers
    if {[llength $buffers] == 0} {
      puts $handle [format "%-56s %7.1f  %-26s %8s %8s %8s %8s  %s" $endpoint $slack - - - - - "no hold buffer"]
      continue
    }
    foreach name $buffers {
      if {![dict exists $judged $name]} {
        set values {}
        set decision remove
        foreach corner {slow fast} {
          set pair [hold_through $name $corner]
          if {[llength $pair] != 2} {
            set decision "keep: no hold path"
            lappend values - -
            continue
          }
          lassign $pair hold cost
          lappend values [format %.1f $hold] [format %.1f $cost]
          if {$hold - $cost < $hold_keep} {
            set decision "keep: hold"
          }
        }
        dict set judged $name [list $values $decision]
        if {$decision eq "remove"} {
          lappend chosen $name
        }
      }
      lassign [dict get $judged $name] values decision
      puts $handle [format "%-56s %7.1f  %-26s %8s %8s %8s %8s  %s" $endpoint $slack $name {*}$values $decision]
    }
  }
  close $handle
  return $chosen
}

# The buffer's loads join its input's net; the buffer and its output net go.
proc remove_hold_buffer {name} {
  set inst   [[block] findInst $name]
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

set removals [choose_removals $reports/eco11_hold_buffers.txt]
puts [exec cat $reports/eco11_hold_buffers.txt]
puts "eco11: [llength $removals] hold buffers to take off: $removals"

# repair_routed's first call of repair_design takes the buffers off; its
# setup and slew repairs are held off and its hold repair runs.
proc repair_design {args} {
  foreach name $::removals {
    remove_hold_buffer $name
  }
  puts "eco11: [llength $::removals] hold buffers taken off"
}
rename repair_timing repair_timing_of_resizer
proc repair_timing {args} {
  if {"-hold" in $args} {
    repair_timing_of_resizer {*}$args
  }
}
proc upsize_slew_drivers {} {}
repair_routed $reports 9_eco11 $hold_margin 1 -resistance_aware

# repair_routed wrote the checkpoint; the final stage times the result on
# its own extraction.
