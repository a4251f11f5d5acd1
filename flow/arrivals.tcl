# ============================================================================
# arrivals.tcl        Clock arrival at registers and SRAMs
# ============================================================================

# Clock arrival at the registers and at the SRAMs' clock pins, in ps, from
# the mean-arrival measurement that the SDC's port budgets use.
proc report_clock_arrivals {title {file ""}} {
  set lines [list [format "%-12s %-9s %-6s %-10s %6s %9s %9s %9s %9s" stage clock corner sinks count \
    earliest latest mean spread]]
  set groups [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict for {corner seconds} $corners {
        dict lappend groups [list $clock $corner registers] $seconds
      }
    }
  }
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set vertex [lindex [[sta::find_pin "[$inst getName]/clk"] vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
      dict for {corner seconds} $corners {
        dict lappend groups [list $clock $corner srams] $seconds
      }
    }
  }
  dict for {key values} $groups {
    lassign $key clock corner sinks
    set earliest [expr {[tcl::mathfunc::min {*}$values] * 1e12}]
    set latest   [expr {[tcl::mathfunc::max {*}$values] * 1e12}]
    set mean     [expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e12}]
    lappend lines [format "%-12s %-9s %-6s %-10s %6d %9.1f %9.1f %9.1f %9.1f" $title $clock $corner $sinks \
      [llength $values] $earliest $latest $mean [expr {$latest - $earliest}]]
  }
  puts [join $lines "\n"]
  if {$file ne ""} {
    set handle [open $file w]
    puts $handle [join $lines "\n"]
    close $handle
  }
}
