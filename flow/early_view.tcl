# ============================================================================
# early_view.tcl      Early clock-to-output view of a block, one corner
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

# write_timing_model gives each output one clock-to-output arc, the latest
# path's. The level above then times hold against that late arrival: the
# bank's fast view gives clk -> evict_data[20] 426.5 ps where the shortest
# path in the bank takes about 240 ps, and flat timing of run
# 2026-12-27-closure-4 found 480 hold misses at FF (worst -54.3 ps) that the
# top's own timing, on the view, did not show.
#
# The early view is the same file with each clock-to-output table moved down
# so that, at the load of this session, it gives the earliest arrival that
# this session times at that output, for each clock and each output edge.
# The level above reads it with read_liberty -min beside the view, so that
# its hold checks take the earliest arrival and its setup checks keep the
# latest. Tables keep their slope: each output's last stage is the same cell
# on both paths. Anchored so, the top's worst hold on the final database of
# run 2026-12-27-closure-4 read -61.4 ps at FF and -58.6 ps at SS, against
# flat timing's -54.3 and -40.7; moved by the difference of the latest and
# earliest arrivals instead, it read -94.1 and -110.8, since the late table
# lies up to 35 ps below this session's latest arrival (clk -> evict_data[20]
# at FF).

# Arrival in ps at each output of one clock edge, earliest or latest, from
# the launching clock edge: a path into another clock's domain starts at a
# later edge of its own clock (4,390 ps from clk to scan_out[8] at FF, of
# which 4,000 are the edge), which no table holds.
proc output_arrivals {path_delay clock edge} {
  set command [list report_checks -path_delay $path_delay -from [get_clocks $clock] \
    -${edge}_to [all_outputs] -group_path_count 100000 -endpoint_path_count 1 \
    -format full -digits 3]
  tee -quiet -variable report $command
  set arrivals {}
  set launch ""
  set port   ""
  foreach line [split $report "\n"] {
    if {[regexp {^Startpoint: \S+ \((.*)} $line -> kind]} {
      if {[string match "input port*" $kind]} {
        error "early view: a path from an input port in the report of $path_delay paths from $clock"
      }
      set launch ""
      set port   ""
    } elseif {[regexp {^Endpoint: (\S+) \(output port} $line -> name]} {
      set port $name
    } elseif {$launch eq "" && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((?:rise|fall) edge\)} $line -> delay time]} {
      set launch $time
    } elseif {$port ne "" && [regexp {^\s*(-?[\d.]+)\s+data arrival time} $line -> arrival]} {
      if {$launch eq ""} {
        error "early view: no launching edge read on the path to $port"
      }
      dict set arrivals $port [expr {$arrival - $launch}]
      set port ""
    }
  }
  set paths [regexp -all -line {^Endpoint: } $report]
  if {$paths != [dict size $arrivals]} {
    error "early view: [dict size $arrivals] arrivals read from $paths $path_delay paths from $clock ($edge)"
  }
  return $arrivals
}

# Earliest arrivals {port clock edge} -> ps
proc early_arrivals {} {
  set arrivals {}
  foreach clock [lmap c [all_clocks] {get_full_name $c}] {
    foreach edge {rise fall} {
      dict for {port arrival} [output_arrivals min $clock $edge] {
        dict set arrivals [list $port $clock $edge] $arrival
      }
    }
  }
  return $arrivals
}

# Value of a one-dimensional table at one index, by linear interpolation
# between its points and by the end segments beyond them
proc table_value {indices values index} {
  set last [expr {[llength $indices] - 1}]
  for {set i 1} {$i < $last && [lindex $indices $i] < $index} {incr i} {}
  set x0 [lindex $indices [expr {$i - 1}]]
  set x1 [lindex $indices $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($index - $x0) / ($x1 - $x0)}]
}

# Paths from input ports (test_mode through to scan_out, for one) are no
# clock-to-output arcs and would hide the registers' paths, so they are cut
# first; the session serves no other purpose by then. Every output takes the
# load given. The model gives each output the capacitance of its own net,
# which a timer adds to the load outside, so the tables are anchored at the
# sum: anchored at the outside load alone, the bank's views lay up to 42.4 ps
# at SS behind its earliest arrivals (evict_data[136], 24.9 fF of its own).
proc write_early_view {view early_view load} {
  set_false_path -from [all_inputs -no_clocks]
  set_load $load [all_outputs]
  set arrivals [early_arrivals]
  set handle [open $view]
  set lines [split [read $handle] "\n"]
  close $handle

  set out      {}
  set port     ""
  set related  ""
  set edge     ""
  set clocked  0
  set moved    0
  set missing  {}
  set offsets  {}
  set indices  {}
  foreach line $lines {
    if {[regexp {^library \((\S+)\)} $line -> name]} {
      set line "library (${name}_early) \{"
    } elseif {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> port]} {
      set related ""
      set clocked 0
      set pin_capacitance 0.0
    } elseif {[regexp {^\s*capacitance : ([\d.]+);} $line -> pin_capacitance]} {
    } elseif {[regexp {related_pin : "(\w+)"} $line -> related]} {
    } elseif {[regexp {timing_type : (\w+)} $line -> type]} {
      set clocked [expr {$type eq "rising_edge"}]
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
    } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
      set edge ""
    } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> indices]} {
      set indices [lmap index [split $indices ","] {string trim $index}]
    } elseif {$clocked && $edge ne "" && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]} {
      set key [list $port $related $edge]
      set values [lmap value [split $values ","] {string trim $value}]
      if {![dict exists $arrivals $key]} {
        lappend missing $key
      } elseif {[llength $indices] != [llength $values] || [llength $values] < 2} {
        error "early view: unread table of $key"
      } else {
        set offset [expr {[table_value $indices $values [expr {$load + $pin_capacitance}]] \
          - [dict get $arrivals $key]}]
        set values [lmap value $values {format %.5f [expr {$value - $offset}]}]
        set line "$head[join $values ,]$tail"
        lappend offsets $offset
        incr moved
      }
      set edge ""
    }
    lappend out $line
  }
  if {[llength $missing]} {
    puts "early view: [llength $missing] tables kept late, with no earliest path timed: [lsort -unique [lmap key $missing {lindex $key 0}]]"
  }
  if {$moved == 0} {
    error "early view: no clock-to-output table in $view"
  }

  set handle [open $early_view w]
  puts $handle "/* Generated: flow/early_view.tcl from [file tail $view], each clock-to-output table moved down"
  puts $handle "   to the earliest arrival at its output at $load fF outside ($moved tables). For hold checks only,"
  puts $handle "   read with read_liberty -min beside the view. Not edited by hand. */"
  puts -nonewline $handle [join $out "\n"]
  close $handle
  puts [format "early view: %d tables moved by %.1f to %.1f ps, %s" $moved \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $early_view]
}

# Session
# The block is timed as flow/abstract.tcl timed it to write the view: its
# SDC without set_driving_cell and set_case_analysis, extracted wires,
# propagated clocks and no source latency. The view itself is read, never
# written again, since write_timing_model does not give the same file twice
# (two runs on one database gave ring_clk and clk as the related pin of the
# same arc at SS). The session's lines repeat flow/abstract.tcl's, which
# keeps its own until the views are next written: a change to that file
# writes them again, and every top stage after the floorplan with them.
set corner $::env(VIEW_CORNER)
read_db $out_dir/10_final.odb
read_timing_views $corner
foreach command {set_driving_cell set_case_analysis} {
  rename $command ${command}_of_sdc
  proc $command {args} {}
}
set ::clock_tree_built 1
read_constraints $sdc_file
foreach command {set_driving_cell set_case_analysis} {
  rename $command {}
  rename ${command}_of_sdc $command
}
set_flow_rc
read_spef $out_dir/10_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# The anchor load is the SDC's set_load on the block's outputs.
write_early_view $out_dir/${design}_$corner.lib $out_dir/${design}_${corner}_early.lib 5.0
