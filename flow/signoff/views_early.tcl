# ============================================================================
# views_early.tcl     Early timing view of one level against its netlist
# ============================================================================

source [file join [file dirname [info script]] .. platform.tcl]

set level   $::env(LEVEL)
set corner  $::env(CORNER)
set views   $::env(VIEWS_DIR)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# An early arrival may lie this much behind the netlist's, for the rounding
# of the view's tables.
set tolerance 1.0

proc fail {message} {
  global level corner
  puts "VIEWS EARLY FAIL $level $corner: $message"
  exit 1
}

# Output of a command into a variable; an error or a warning stops the run.
proc capture {variable body} {
  upvar 1 $variable text
  sta::redirect_string_begin
  set code [catch {uplevel 1 $body} result]
  set text [sta::redirect_string_end]
  if {$code} {
    puts $text
    fail $result
  }
}

proc read_checked_liberty {file args} {
  capture log {
    read_liberty {*}$args $file
  }
  if {[regexp -line {^Warning.*$} $log warning]} {
    fail "[file tail $file]: $warning"
  }
}

# Earliest or latest arrival at each output for one clock and output edge,
# in ps from the launching edge, as a dict by port. An output timed against
# several clocks is reported once for each. Every path must be read.
proc output_arrivals {path_delay clock edge} {
  capture report {
    report_checks -path_delay $path_delay -from [get_clocks $clock] -${edge}_to [all_outputs] \
      -group_path_count 1000000 -endpoint_path_count 1 -format full -digits 3
  }
  set arrivals {}
  set launch ""
  set port   ""
  foreach line [split $report "\n"] {
    if {[regexp {^Startpoint: \S+ \((.*)} $line -> kind]} {
      if {[string match "input port*" $kind]} {
        fail "a path from an input port in the report from $clock"
      }
      set launch ""
      set port   ""
    } elseif {[regexp {^Endpoint: (\S+) \(output port} $line -> name]} {
      set port $name
    } elseif {$launch eq "" && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((?:rise|fall) edge\)} $line -> delay time]} {
      set launch $time
    } elseif {$port ne "" && [regexp {^\s*(-?[\d.]+)\s+data arrival time} $line -> arrival]} {
      if {$launch eq ""} {
        fail "no launching edge read on the path from $clock to $port"
      }
      set arrival [expr {$arrival - $launch}]
      if {[dict exists $arrivals $port]} {
        set arrival [tcl::mathfunc::$path_delay [dict get $arrivals $port] $arrival]
      }
      dict set arrivals $port $arrival
      set port ""
    }
  }
  set ends [llength [lsort -unique [regexp -all -inline -line {^Endpoint: \S+} $report]]]
  if {$ends != [dict size $arrivals]} {
    fail "$path_delay paths from $clock ($edge) to $ends outputs reported, [dict size $arrivals] arrivals read"
  }
  return $arrivals
}

# Arrivals {port clock edge} -> ps
proc all_arrivals {path_delay} {
  set arrivals {}
  foreach clock [lmap c [all_clocks] {get_full_name $c}] {
    foreach edge {rise fall} {
      dict for {port arrival} [output_arrivals $path_delay $clock $edge] {
        dict set arrivals [list $port $clock $edge] $arrival
      }
    }
  }
  return $arrivals
}

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

set libraries [concat [cell_liberty $corner] [macro_liberty]]
set early_libraries {}
if {$level eq "stc_top"} {
  lappend libraries       $views/stc_bank_$corner.lib
  lappend early_libraries $views/stc_bank_${corner}_early.lib
}
set view       $views/${level}_$corner.lib
set early_view $views/${level}_${corner}_early.lib
set netlist    $views/$level.v
set spef       $views/$level.spef
set sdc        $views/${level}_func.sdc
foreach file [concat $libraries $early_libraries $view $early_view $netlist $spef $sdc] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}

# Libraries, the level's own view and early view among them. Timing groups
# on output pins in the kit's SIMPLE libraries are ignored.
suppress_msg 1212
foreach lib $libraries {
  read_checked_liberty $lib
}
foreach lib $early_libraries {
  read_checked_liberty $lib -min
}
read_checked_liberty $view
read_checked_liberty $early_view -min

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

read_verilog $netlist
capture link_log {
  link_design $level
}
foreach line [split $link_log "\n"] {
  if {[regexp {module (\S+) not found} $line -> cell] && ![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    fail "$cell has no timing model"
  }
}
capture spef_log {
  read_spef $spef
}
if {[regexp -line {^Warning.*$} $spef_log warning]} {
  fail "[file tail $spef]: $warning"
}

# The views serve every mode of the level above and were written without the
# SDC's driving cells and case analysis, so the netlist is timed the same way:
# the scan chains' outputs keep their paths, and every input edge is ideal
# for the earliest arrivals.
foreach command {set_driving_cell set_case_analysis} {
  rename $command ${command}_of_sdc
  proc $command {args} {}
}
capture sdc_log {
  read_sdc $sdc
}
foreach command {set_driving_cell set_case_analysis} {
  rename $command {}
  rename ${command}_of_sdc $command
}
if {[regexp -line {^Warning.*$} $sdc_log warning]} {
  fail "[file tail $sdc]: $warning"
}
set_false_path -from [all_inputs -no_clocks]

set outputs [lmap port [all_outputs] {get_full_name $port}]
set netlist_arrivals [all_arrivals min]

# ----------------------------------------------------------------------------
# View as one cell
# ----------------------------------------------------------------------------

# Wrapper with the level's ports, each wired to the pin of the same name
set handle [open $netlist]
set text [read $handle]
close $handle
set start [string first "module $level " $text]
set end   [string first "endmodule" $text $start]
if {$start < 0 || $end < 0} {
  fail "no module $level in [file tail $netlist]"
}
set declarations [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([A-Za-z_]\w*)\s*;} \
  [string range $text $start $end]]
unset text
set names {}
set lines {}
foreach {match direction range name} $declarations {
  lappend names $name
  lappend lines " [concat $direction [string trim $range] $name];"
}
if {![llength $names]} {
  fail "no port declarations read in [file tail $netlist]"
}
set wrapper $out_dir/${level}_${corner}_early_check.v
set handle [open $wrapper w]
puts $handle "module ${level}_early_check ([join $names {, }]);"
puts $handle [join $lines "\n"]
puts $handle " $level u_view ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
puts $handle "endmodule"
close $handle

# Clocks, loads and input edges of the SDC. The view's output pins carry the
# capacitance of the level's own output nets, which OpenSTA adds to the
# SDC's load here as it will at the level above.
set handle [open $sdc]
set sdc_lines [split [read $handle] "\n"]
close $handle
set commands {}
set command ""
foreach line $sdc_lines {
  append command [string trimright $line "\\"] " "
  if {[string index $line end] ne "\\"} {
    set command [string trim $command]
    if {[regexp {^(\S+)} $command -> name]
        && $name in {set_units create_clock set_propagated_clock set_load set_input_transition}} {
      lappend commands $command
    }
    set command ""
  }
}
set wrapper_sdc $out_dir/${level}_${corner}_early_check.sdc
set handle [open $wrapper_sdc w]
puts $handle [join $commands "\n"]
close $handle

read_verilog $wrapper
capture link_log {
  link_design ${level}_early_check
}
if {[regexp -line {^Warning.*$} $link_log warning]} {
  fail "[file tail $wrapper]: $warning"
}
set library [lindex [split [get_full_name [get_lib_cells -of_objects [get_cells u_view]]] /] 0]
if {$library ne "${level}_$corner"} {
  fail "the wrapper's instance is linked to $library, not to the view"
}
capture sdc_log {
  read_sdc $wrapper_sdc
}
if {[regexp -line {^Warning.*$} $sdc_log warning]} {
  fail "[file tail $wrapper_sdc]: $warning"
}

# Every output is timed for hold against each clock, so that each path of
# the view ends in a check. The SDC's derates are left out, since the early
# view's tables hold the derated arrivals of the netlist already.
foreach clock [all_clocks] {
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
}
set early_arrivals [all_arrivals min]

# The late model's arcs are what a hold check on the model alone would take.
set late_arrivals [all_arrivals max]

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# An arrival on one side only fails, and so does an early arrival that lies
# more than the tolerance behind the netlist's.
set keys [lsort -unique [concat [dict keys $netlist_arrivals] [dict keys $early_arrivals] [dict keys $late_arrivals]]]
set one_sided {}
set behind {}
set rows {}
set handle [open $out_dir/${level}_${corner}_early.txt w]
puts $handle [format "%-28s %-9s %-5s %10s %10s %10s" output clock edge netlist early late]
foreach key $keys {
  lassign $key port clock edge
  set figures {}
  foreach arrivals [list $netlist_arrivals $early_arrivals $late_arrivals] {
    lappend figures [expr {[dict exists $arrivals $key] ? [format %.3f [dict get $arrivals $key]] : ""}]
  }
  lassign $figures netlist_time early_time late_time
  puts $handle [format "%-28s %-9s %-5s %10s %10s %10s" $port $clock $edge {*}$figures]
  if {"" in $figures} {
    set sides {}
    foreach side {netlist early late} value $figures {
      lappend sides [expr {$value eq "" ? "no $side" : "$side $value"}]
    }
    lappend one_sided "$port $clock $edge ([join $sides {, }])"
    continue
  }
  set early_difference [expr {$early_time - $netlist_time}]
  set late_difference  [expr {$late_time - $netlist_time}]
  if {$early_difference > $tolerance} {
    lappend behind [list $early_difference "$port $clock $edge"]
  }
  set family [regsub {\[\d+\]$} $port ""]
  foreach row [list [list $family $clock] {all all}] {
    dict lappend rows $row [list $port $early_difference $late_difference]
  }
}
close $handle

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

puts ""
puts "Early view and late model against the netlist, $level $corner, arrival of the view minus the netlist's, ps"
set format "EARLY %-8s %-5s %-18s %-9s %7s %8s %11s %11s %11s %11s"
puts [format $format $level $corner family clock outputs arrivals "early worst" "early mean" "late worst" "late mean"]
foreach row [concat [lsort [lsearch -all -inline -not [dict keys $rows] {all all}]] [list {all all}]] {
  if {![dict exists $rows $row]} {
    continue
  }
  set entries [dict get $rows $row]
  set early [lmap entry $entries {lindex $entry 1}]
  set late  [lmap entry $entries {lindex $entry 2}]
  puts [format $format $level $corner {*}$row [llength [lsort -unique [lmap entry $entries {lindex $entry 0}]]] \
    [llength $entries] [format %+.2f [tcl::mathfunc::max {*}$early]] [format %+.2f [mean $early]] \
    [format %+.2f [tcl::mathfunc::max {*}$late]] [format %+.2f [mean $late]]]
}

set timed [lsort -unique [lmap key $keys {lindex $key 0}]]
set untimed {}
foreach port $outputs {
  if {$port ni $timed} {
    lappend untimed $port
  }
}
puts "EARLY $level $corner outputs [llength $outputs], with a clocked path [llength $timed], without one [llength $untimed] [lrange $untimed 0 9]"
puts "EARLY $level $corner files $wrapper $wrapper_sdc $out_dir/${level}_${corner}_early.txt"

if {[llength $one_sided]} {
  fail "[llength $one_sided] arrivals on one side only, for example [join [lrange $one_sided 0 4] {; }]"
}
if {![dict exists $rows {all all}]} {
  fail "no arrival compared"
}
if {[llength $behind]} {
  set worst [lrange [lsort -real -decreasing -index 0 $behind] 0 4]
  fail "[llength $behind] early arrivals more than $tolerance ps behind the netlist, worst\
    [join [lmap entry $worst {format "%s %+.2f ps" [lindex $entry 1] [lindex $entry 0]}] {; }]"
}
set all [dict get $rows {all all}]
puts [format "VIEWS EARLY PASS %s %s: %d arrivals at %d outputs, early view at most %+.2f ps from the netlist\
  (tolerance %.1f ps)" $level $corner [llength $all] [llength [lsort -unique [lmap entry $all {lindex $entry 0}]]] \
  [tcl::mathfunc::max {*}[lmap entry $all {lindex $entry 1}]] $tolerance]
