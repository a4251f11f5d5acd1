# ============================================================================
# eco_route.tcl       Repair on extracted wires with incremental routing
# ============================================================================

# Net footprints
# A net keeps its wires while its pins stay where they were. Each footprint
# lists the net's pins with their instances' places and the masters with the
# threshold flavour taken off, since the flavours of a cell share one layout.
proc net_footprints {} {
  set footprints {}
  foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst   [$iterm getInst]
      set master [regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] ""]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] $master]
    }
    dict set footprints [$net getName] [lsort $pins]
  }
  return $footprints
}

# Slew misses that repair_design leaves
# One pin of a chain of the placer's buffers stayed 3% over the limit after
# the repair (run top-route-3). The buffer that drives each pin still over
# the limit moves one size up.
proc upsize_slew_drivers {} {
  set sizes {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f}
  set held [free_scan_controls]
  tee -quiet -variable report "report_check_types -max_slew -violators"
  hold_scan_controls $held
  set resized {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)/(\S+)\s.*\(VIOLATED\)\s*$} $line -> inst_name pin_name]} {
      continue
    }
    set iterm [[block] findITerm $inst_name/$pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      set name [$inst getName]
      if {[dict exists $resized $name]
          || ![regexp {^(BUFx\w+)(_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> size flavour]} {
        continue
      }
      set next [lsearch -exact $sizes $size]
      if {$next < 0 || $next == [llength $sizes] - 1} {
        continue
      }
      set master [lindex $sizes [expr {$next + 1}]]$flavour
      replace_cell [get_cells $name] $master
      dict set resized $name $master
    }
  }
  puts "eco: [dict size $resized] slew drivers sized up"
}

# Repair and route
# The timer reads the extracted parasitics that the caller loaded; nets that
# the repair creates or changes take global-route estimates. Only new and
# resized cells are legalized, so that the other cells keep their wires, and
# every net whose pins changed or moved loses its wires and is routed again.
proc repair_routed {reports {hold_margin 5}} {
  set before [net_footprints]
  set placed {}
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set placed [$inst getName] [list [[$inst getMaster] getWidth] [$inst getLocation]]
    }
  }

  global_route -start_incremental
  set held [free_scan_controls]
  repair_design -slew_margin 5 -cap_margin 5
  hold_scan_controls $held
  upsize_slew_drivers
  repair_timing -setup -setup_margin 0 -repair_tns 100
  set held [free_scan_controls]
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
  hold_scan_controls $held

  # Legalize new and resized cells only
  set locked {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name]
        && [lindex [dict get $placed $name] 0] == [[$inst getMaster] getWidth]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set after    [net_footprints]
  set rerouted 0
  foreach net [[block] getNets] {
    set name [$net getName]
    if {![dict exists $after $name]} {
      continue
    }
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "eco: $rerouted nets to route again"
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

  # The router can stop with DRT-1231, a pin without an access point, on a
  # cell beside the repair's changes. The wires of every net on that cell are
  # then removed as well and the nets routed again, three times at most.
  for {set attempt 0} {1} {incr attempt} {
    set route_log ""
    set failed [catch {
      tee -variable route_log [list detailed_route \
        -output_drc $reports/eco_route_drc.rpt \
        -drc_report_iter_step 5 \
        -verbose 1]
    } message]
    if {!$failed} {
      break
    }
    if {$attempt >= 3 || ![regexp {Pin (\S+)/[^/\s]+ does not have access point} $route_log -> inst_name]} {
      error $message
    }
    set inst [[block] findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [[block] findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error $message
    }
    puts "eco: no access point on [$inst getName], its nets routed again"
    global_route -start_incremental
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
  }
  return $rerouted
}
