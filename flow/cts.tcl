# ============================================================================
# cts.tcl             Clock tree and timing repair at both corners
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/electrical.tcl
source $flow_dir/corners.tcl

load_checkpoint 7_place {slow fast}
set reports $out_dir/reports

# Both corners' libraries are read; the FF views of a few RVT XOR and
# half-adder cells carry timing groups that the SS views lack.
suppress_message STA 1111

# SRAM clock pins
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers. Their clock pins are taken off before the tree is
# built and joined to the register tree's nearest leaf afterwards.
set sram_clocks {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend sram_clocks [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}

# Clock tree
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -apply_ndr none \
  -dont_use_dummy_load \
  -repair_clock_nets

# Leaf nets of a root's tree, reached through its buffers only, so that no
# SRAM lands behind a clock gate.
proc leaf_nets {root} {
  set leaves {}
  set pending [list [[block] findNet $root]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

foreach entry $sram_clocks {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set distance inf
  foreach net [leaf_nets $root] {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set span [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$span < $distance} {
      set distance $span
      set nearest $net
    }
  }
  $iterm connect $nearest
  puts [format "%-32s on %-28s %6.1f um from its driver" [[$iterm getInst] getName] [$nearest getName] \
    [microns $distance]]
}

detailed_placement

# Propagated clocks
# The SDC is read again with the tree in place, so that the port budgets count
# from the registers' mean clock arrival at each corner.
set ::clock_tree_built 1
read_constraints $sdc_file
set_flow_rc
estimate_parasitics -placement
report_corner_slack tree $reports/cts_tree_slack.txt

# Timing repair
# The hold margin covers the few ps that flat timing of the top finds beyond
# the block's own figure.
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 15

# Shift paths
# The functional SDC holds scan_en at 0, which leaves the chains' hold checks
# out. They are repaired with the scan controls freed, hold only, since their
# setup is timed at 100 MHz in the shift mode.
set held [free_scan_controls]
repair_timing -hold -hold_margin 15
hold_scan_controls $held

detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_corner_slack cts $reports/cts_slack.txt
report_clock_skew -setup > $reports/cts_skew.txt
report_clock_skew -hold >> $reports/cts_skew.txt
report_clock_latency > $reports/cts_latency.txt
puts [exec cat $reports/cts_skew.txt]
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/cts_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/cts_hold.txt
puts "electrical violations: [electrical_violations $reports/cts_electrical.txt]"
report_design_area

write_checkpoint 8_cts
