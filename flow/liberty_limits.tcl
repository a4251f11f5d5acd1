# ============================================================================
# liberty_limits.tcl  Input slew limits on a block's timing view
# ============================================================================

# Each named input pin of the view gets a max_transition of the transition
# that the view was written at, so that the level above repairs its nets
# into the block to it and its slew checks count those pins. The limits are
# given as pairs of a transition in ps and its ports.
proc add_input_limits {file limits} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "$file: time unit is not 1ps"
  }

  set wanted {}
  set counts {}
  foreach {transition ports} $limits {
    foreach port $ports {
      dict set wanted [get_full_name $port] [format %.1f $transition]
    }
    lappend counts "[format %.1f $transition] ps on [llength $ports]"
  }
  set header [list \
    "/* Generated: write_timing_model in flow/abstract.tcl, then max_transition" \
    "   by flow/liberty_limits.tcl, [join $counts { and }] input pins." \
    "   The view was written at those transitions. Not edited by hand. */"]

  # Limits after each pin's direction
  set lines {}
  set pin ""
  set count 0
  foreach line [split $text "\n"] {
    lappend lines $line
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
    } elseif {$pin ne "" && [regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent]} {
      if {[dict exists $wanted $pin]} {
        lappend lines "${indent}max_transition : [dict get $wanted $pin];"
        incr count
      }
      set pin ""
    }
  }
  if {$count != [dict size $wanted]} {
    error "$file: $count of [dict size $wanted] input pins found"
  }

  set handle [open $file w]
  puts -nonewline $handle [join [concat $header $lines] "\n"]
  close $handle
  puts "$file: max_transition on $count input pins"
}
