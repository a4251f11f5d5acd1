# ============================================================================
# eco5.tcl            Last routed top edit: buffers on nets over the slew limit
# ============================================================================

# After the threshold swaps one pin was left over the slew limit: the load
# of a register output of u_evict_slice[0] whose net the third repair had
# routed again over 155 um, 43 um of it on M2 (329.4 ps at SS with the
# register at its strongest flavour, run 2026-12-27-closure-6). A net over
# the limit on the extracted wires gets a strong buffer at its driver, which
# takes all its loads, and nothing else changes: repair_routed legalizes
# the buffers and routes the nets that they touch, with its own repairs
# held off, since on run closure-6 a repair's sizing there routed a long
# net again on worse layers. A net with slew_cluster loads or more, or one
# driven by a port, stops the stage: it wants the clusters of the third
# repair (flow/top/eco3.tcl).

source [file join [file dirname [info script]] .. load.tcl]
source $flow_dir/electrical.tcl
source $flow_dir/corners.tcl
source $flow_dir/eco_route.tcl

load_checkpoint 9_eco4 {slow fast}
source $flow_dir/top/early_views.tcl
read_early_views {slow fast}
set reports $out_dir/reports
suppress_message STA 1111
set ::clock_tree_built 1
read_constraints $sdc_file
set_flow_rc

foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/9_eco4.spef
}
read_constraints $sdc_file
report_corner_slack extracted $reports/eco5_before_slack.txt

set slew_buffer  BUFx12f_ASAP7_75t_SL
set slew_cluster 10

# Nets over the slew limit with the scan controls free, as the sign-off
# counts them: {db_net 1}
set held [free_scan_controls]
tee -quiet -variable report "report_check_types -max_slew -violators"
hold_scan_controls $held
set slew_nets {}
foreach line [split $report "\n"] {
  if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin_name]]]
  dict set slew_nets $net 1
}
puts "eco5: [dict size $slew_nets] nets over the slew limit"

proc buffer_at_driver {net index} {
  global slew_buffer slew_cluster
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "NULL" || [llength [$net getBTerms]] || [llength $loads] >= $slew_cluster} {
    error "eco5: [$net getName] ([llength $loads] loads) wants clusters or a port buffer"
  }
  set name eco5_slew_$index
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $slew_buffer] $name]
  set output [odb::dbNet_create [block] ${name}_net]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  lassign [$driver getAvgXY] found x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  puts "eco5: $name at the driver of [$net getName], [llength $loads] loads"
}

if {![dict size $slew_nets]} {
  write_checkpoint 9_eco5
  return
}

# repair_routed's repairs held off; its first call of repair_design makes the
# edits instead.
proc repair_design {args} {
  set index 0
  foreach net [dict keys $::slew_nets] {
    buffer_at_driver $net [incr index]
  }
}
proc repair_timing {args} {}
proc upsize_slew_drivers {} {}

repair_routed $reports 9_eco5 10 1 -resistance_aware

# repair_routed wrote the checkpoint; the final stage times the result afresh.
