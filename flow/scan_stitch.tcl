# ============================================================================
# scan_stitch.tcl     Scan chains stitched by location
# ============================================================================

# Sourced by place.tcl after global placement. Each chain holds the flip-flops
# of one clock, in a serpentine over bands of the core, and runs between a
# new test_mode gate at its input and the RTL's gate at its output.

set band_height 5.4
set chain_limit 1200
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]

# Net tracing
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# The input port behind a net, through buffers, inverters and clock gates.
proc source_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The cell that drives an output port, through output buffers.
proc port_gate {port} {
  set net [[[block] findBTerm $port] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Chains of this level
# A chain is the level's own when its output is still the RTL's gate of its
# input and test_mode; chains that pass through a bank are left alone.
set own_chains {}
foreach bterm [[block] getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set gate [port_gate [$bterm getName]]
  if {$gate eq "" || ![string match AND2* [[$gate getMaster] getName]]} {
    continue
  }
  set inputs {}
  foreach pin {A B} {
    dict set inputs [source_port [[$gate findITerm $pin] getNet]] $pin
  }
  if {[dict exists $inputs test_mode] && [dict exists $inputs "scan_in\[$index\]"]} {
    dict set own_chains $index [list $gate [dict get $inputs test_mode] [dict get $inputs "scan_in\[$index\]"]]
  }
}
set chain_numbers [lsort -integer [dict keys $own_chains]]
if {[llength $chain_numbers] < 2} {
  error "found [llength $chain_numbers] scan chains of this level"
}

# Flip-flops by clock
set flops {clk {} ring_clk {}}
foreach inst [[block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [source_port [[$inst findITerm CLK] getNet]]
  if {$clock ni {clk ring_clk}} {
    error "flip-flop [$inst getName] has no clock port behind it ($clock)"
  }
  lassign [$inst getLocation] x y
  set band [expr {int([microns $y] / $band_height)}]
  set key  [expr {$band % 2 ? -$x : $x}]
  dict lappend flops $clock [list $band $key $inst]
}

# Serpentine order
# The two stages of each synchronizer stay together, so that a first stage
# feeds only its second stage and no chain ends on it. The second stage is
# the one flip-flop that the first stage's output reaches through its reset
# gating.
proc second_stage {first} {
  set nets [list [[$first findITerm QN] getNet]]
  set found {}
  for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
          if {[[$iterm getMTerm] getName] eq "D" && $inst ni $found} {
            lappend found $inst
          }
        } elseif {![[$inst getMaster] isBlock]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  if {[llength $found] != 1} {
    error "synchronizer stage [$first getName] reaches [llength $found] flip-flops"
  }
  return [lindex $found 0]
}

proc is_first_stage {inst} {
  return [regexp {stage1(\\?\[\d+\\?\])?_reg$} [$inst getName]]
}

proc chain_order {entries} {
  set ordered {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 0 $entries]] {
    lappend ordered [lindex $entry 2]
  }
  set follows {}
  foreach inst $ordered {
    if {[is_first_stage $inst]} {
      dict set follows [[second_stage $inst] getName] $inst
    }
  }
  set result {}
  foreach inst $ordered {
    if {[dict exists $follows [$inst getName]]} {
      continue
    }
    lappend result $inst
    if {[is_first_stage $inst]} {
      lappend result [second_stage $inst]
    }
  }
  return $result
}

proc split_chains {ordered count} {
  set size [expr {int(ceil(double([llength $ordered]) / $count))}]
  set chains {}
  set start 0
  for {set i 0} {$i < $count} {incr i} {
    set end [expr {min($start + $size, [llength $ordered])}]
    if {$end < [llength $ordered] && [is_first_stage [lindex $ordered [expr {$end - 1}]]]} {
      incr end
    }
    lappend chains [lrange $ordered $start [expr {$end - 1}]]
    set start $end
  }
  return $chains
}

set clk_chains  [lrange $chain_numbers 0 end-1]
set ring_chain  [lindex $chain_numbers end]
set assignment  {}
foreach number $clk_chains chain [split_chains [chain_order [dict get $flops clk]] [llength $clk_chains]] {
  dict set assignment $number [list clk $chain]
}
dict set assignment $ring_chain [list ring_clk [chain_order [dict get $flops ring_clk]]]

# Stitch
set report [open $out_dir/reports/scan_chains.txt w]
puts $report [format "%-6s %-9s %6s  %s" chain clock flops "first ... last"]
dict for {number entry} $assignment {
  lassign $entry clock chain
  lassign [dict get $own_chains $number] output_gate test_pin scan_pin
  if {[llength $chain] == 0} {
    error "scan chain $number on $clock is empty"
  }
  if {[llength $chain] > $chain_limit} {
    error "scan chain $number holds [llength $chain] flip-flops, over $chain_limit"
  }
  set first [lindex $chain 0]
  set last  [lindex $chain end]

  # The RTL's gate stays at the chain's output, and a new gate beside the
  # first flip-flop takes the input. repair_design keeps the drivers that it
  # found in global placement and never repairs one added here, so the new
  # gate drives only the flip-flop next to it and every long wire keeps a
  # driver that the repair knows.
  set scan_iterm  [$output_gate findITerm $scan_pin]
  set input_gate  [odb::dbInst_create [block] $gate_master scan_in_gate_$number]
  set gated_net   [odb::dbNet_create [block] scan_in_gated_$number]
  [$input_gate findITerm A] connect [[$output_gate findITerm $test_pin] getNet]
  [$input_gate findITerm B] connect [$scan_iterm getNet]
  [$input_gate findITerm Y] connect $gated_net
  [$first findITerm SI] connect $gated_net
  lassign [$first getLocation] x y
  $input_gate setLocation $x $y
  $input_gate setPlacementStatus PLACED

  for {set i 1} {$i < [llength $chain]} {incr i} {
    set previous [[[lindex $chain [expr {$i - 1}]] findITerm QN] getNet]
    [[lindex $chain $i] findITerm SI] connect $previous
  }

  $scan_iterm disconnect
  $scan_iterm connect [[$last findITerm QN] getNet]

  puts $report [format "%-6d %-9s %6d  %s ... %s" $number $clock [llength $chain] \
    [$first getName] [$last getName]]
}
close $report
puts [exec cat $out_dir/reports/scan_chains.txt]
