# ============================================================================
# eco_slew.tcl        Routed edit: buffers on nets over the slew limit
# ============================================================================

# A net over the slew limit on the extracted wires gets a strong buffer at
# its driver, which takes all its loads, and nothing else changes:
# repair_routed legalizes the buffers and routes the nets that they touch,
# with its own repairs held off, since a repair's sizing there has routed a
# long net again on worse layers (run 2026-12-27-closure-6). A net with
# slew_cluster loads or more, or one driven by a port, stops the stage. The
# caller sets slew_from and slew_to, the checkpoints read and written.

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/electrical.tcl
source $flow_dir/corners.tcl
source $flow_dir/eco_route.tcl

load_checkpoint $slew_from {slow fast}
if {$design eq "stc_top"} {
  source $flow_dir/top/early_views.tcl
  read_early_views {slow fast}
}
set reports $out_dir/reports
suppress_message STA 1111
set ::clock_tree_built 1
read_constraints $sdc_file
set_flow_rc

foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/$slew_from.spef
}
read_constraints $sdc_file
report_corner_slack extracted $reports/${slew_to}_before_slack.txt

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
puts "slew edit: [dict size $slew_nets] nets over the slew limit"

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
    error "slew edit: [$net getName] ([llength $loads] loads) wants clusters or a port buffer"
  }
  set name slew_${::slew_to}_$index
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
  puts "slew edit: $name at the driver of [$net getName], [llength $loads] loads"
}

if {![dict size $slew_nets]} {
  write_checkpoint $slew_to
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

repair_routed $reports $slew_to 10 1 -resistance_aware

# repair_routed wrote the checkpoint; the final stage times the result afresh.
