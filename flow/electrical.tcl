# ============================================================================
# electrical.tcl      Scan control case analysis and electrical violations
# ============================================================================

# Scan controls
# Every mode holds scan_en and test_mode by case analysis. The timer then
# treats their nets as constant, which repair_design leaves unbuffered and the
# capacitance check passes over. Both nets reach every scan flop and clock
# gate and switch in test, so the repair and the counts below see them free.
proc free_scan_controls {} {
  set held {}
  foreach name {scan_en test_mode} {
    set port [get_ports -quiet $name]
    if {![llength $port]} {
      continue
    }
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} {
      dict set held $name $value
      unset_case_analysis $port
    }
  }
  return $held
}

proc hold_scan_controls {held} {
  dict for {name value} $held {
    set_case_analysis $value [get_ports $name]
  }
}

# Electrical violations
# Pins over a max slew, capacitance or fanout limit of Liberty or the SDC,
# counted once a pin and kind from the timer's own report.
proc electrical_violations {{report_file ""}} {
  set held [free_scan_controls]
  tee -quiet -variable report "report_check_types -max_slew -max_capacitance -max_fanout -violators"
  hold_scan_controls $held
  if {$report_file ne ""} {
    set handle [open $report_file w]
    puts -nonewline $handle $report
    close $handle
  }

  set counts {slew 0 capacitance 0 fanout 0}
  set seen {}
  set kind ""
  foreach line [split $report "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)\M} $line -> section]} {
      set kind $section
      continue
    }
    if {$kind eq "" || ![regexp {^(\S+)\s.*\(VIOLATED\)\s*$} $line -> pin]} {
      continue
    }
    if {![dict exists $seen "$kind $pin"]} {
      dict set seen "$kind $pin" 1
      dict incr counts $kind
    }
  }
  return $counts
}
