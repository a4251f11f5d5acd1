# ============================================================================
# corners.tcl         Slack summary at each loaded corner
# ============================================================================

# One line a corner and check, in ps, written to the log and to a file.
proc report_corner_slack {title {file ""}} {
  set lines [list [format "%-12s %-6s %-6s %10s %12s %8s" stage corner check worst total failing]]
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      tee -quiet -variable ends "report_checks -path_delay $side -scenes $corner -slack_max 0 \
        -group_path_count 100000 -format end"
      set failing [regexp -all -line {\(VIOLATED\)} $ends]
      lappend lines [format "%-12s %-6s %-6s %10.1f %12.1f %8d" $title $corner $check $worst $total $failing]
    }
  }
  puts [join $lines "\n"]
  if {$file ne ""} {
    set handle [open $file w]
    puts $handle [join $lines "\n"]
    close $handle
  }
}
