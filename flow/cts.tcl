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
# built and joined to the register tree afterwards.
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
# Leaves of at most 16 sinks within 30 um gave more tree levels and put the
# latest port register 69.8 ps after the mean at the tree stage, against
# 44.5 ps with the defaults (run 2026-12-26-closure), so the defaults stay.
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
      } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

# On the wide outline one leaf served four plane SRAMs up to 74 um from its
# buffer, which clocked them about 250 ps after the registers and gave 8,119
# hold misses to repair (run 2026-12-26-bank-trial-1). Each SRAM therefore
# takes a copy of a nearby leaf's buffer beside its clock pin, fed from the
# net that feeds that buffer, so that it sits at the registers' depth.
# Three copies on one feed net, up to 87 um from its driver, slowed the other
# leaves on that net by enough to put nine port registers 50.5 ps off the
# mean clock arrival (run 2026-12-26-bank-trial-full), so each feed net takes
# one copy at most: the nearest leaf whose feed is still free is used.
set sram_index 0
set used_feeds {}
foreach entry $sram_clocks {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found pin_x pin_y
  set candidates {}
  foreach net [leaf_nets $root] {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    lappend candidates [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net]
  }
  set candidates [lsort -integer -index 0 $candidates]
  lassign [lindex $candidates 0] distance nearest
  foreach candidate $candidates {
    set feed [[[[lindex $candidate 1] getFirstOutput] getInst] findITerm A]
    if {$feed ne "NULL" && [[$feed getNet] getName] ni $used_feeds} {
      lassign $candidate distance nearest
      break
    }
  }
  set leaf_buffer [[$nearest getFirstOutput] getInst]
  set feed [[$leaf_buffer findITerm A] getNet]
  if {![string match BUF* [[$leaf_buffer getMaster] getName]] || $feed eq "NULL"} {
    $iterm connect $nearest
    puts [format "%-32s on %-28s %6.1f um from its driver" [[$iterm getInst] getName] [$nearest getName] \
      [microns $distance]]
    continue
  }
  lappend used_feeds [$feed getName]
  set copy [odb::dbInst_create [block] [$leaf_buffer getMaster] sram_clock_buffer_[incr sram_index]]
  set net  [odb::dbNet_create [block] sram_clock_[incr sram_index 0]]
  $net setSigType CLOCK
  [$copy findITerm A] connect $feed
  [$copy findITerm Y] connect $net
  $iterm connect $net
  $copy setLocation $pin_x $pin_y
  $copy setPlacementStatus PLACED
  puts [format "%-32s on %-28s beside its pin, fed as %s (%s), %.1f um away" [[$iterm getInst] getName] \
    [$copy getName] [$leaf_buffer getName] [$feed getName] [microns $distance]]
}
global_connect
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
# the block's own figure. On the wide outline the hold fixes outgrew the
# repair's default limit of 20% of the instances (RSZ-0060), most of them on
# scan inputs between neighbours of a chain, so the kit's hold buffers
# (HB*xp67), which give more delay a cell, are allowed here and the limit is
# 40%, as at the top.
repair_timing -setup -setup_margin 10 -repair_tns 100
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 15 -max_buffer_percent 40

# Shift paths
# The functional SDC holds scan_en at 0, which leaves the chains' hold checks
# out. They are repaired with the scan controls freed, hold only, since their
# setup is timed at 100 MHz in the shift mode.
set held [free_scan_controls]
repair_timing -hold -hold_margin 15 -max_buffer_percent 40
hold_scan_controls $held
set_dont_use $hold_cells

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
