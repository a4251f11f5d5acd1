# ============================================================================
# ci_checks.tcl       Constraint, macro and supply checks of the placed design
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/electrical.tcl

set check_mode $::env(CHECK_MODE)
set failures {}

# Constraints
# The mode's SDC is read strictly, so a constraint that matches nothing fails.
read_db $out_dir/7_place.odb
read_timing_views
if {[catch {read_constraints constraints/$design/$check_mode.sdc} message]} {
  lappend failures "$check_mode constraints: $message"
}
set_flow_rc
estimate_parasitics -placement

# Unconstrained endpoints
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in the
# shift mode the registers behind clock gates, and endpoints fed only by them,
# are untimed here (sign-off times them). Those are counted and let pass;
# every other unconstrained endpoint fails.
proc behind_clock_gate {sta_inst} {
  set inst [sta::sta_to_db_inst $sta_inst]
  if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
    return 0
  }
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

tee -variable setup_report "check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks"
set excused 0
set section ""
foreach line [split $setup_report "\n"] {
  if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> verb what]} {
    set section $what
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {$check_mode eq "shift" && [regexp {unconstrained endpoint|unclocked register} $section]} {
    set pins [get_pins -quiet $name]
    if {[llength $pins] && [behind_clock_gate [get_cells -of_objects $pins]]} {
      incr excused
      continue
    }
    set starts [get_fanin -to [expr {[llength $pins] ? $pins : [get_ports $name]}] -startpoints_only -flat]
    set gated 1
    foreach start $starts {
      set start_pin [get_pins -quiet [get_full_name $start]]
      if {![llength $start_pin] || ![behind_clock_gate [get_cells -of_objects $start_pin]]} {
        set gated 0
        break
      }
    }
    if {$gated && [llength $starts]} {
      incr excused
      continue
    }
  }
  lappend failures "check_setup in $check_mode, $section: $name"
}
if {$excused} {
  puts "$excused endpoints behind clock gates held open by scan_en, untimed by OpenSTA"
}

# BIST select
# The bist SDC holds the select register's QN; the select net must then be 1.
if {$check_mode eq "bist"} {
  set select [get_nets -quiet bist_select]
  if {![llength $select]} {
    lappend failures "no net bist_select"
  }
  foreach pin [get_pins -quiet -of_objects $select] {
    if {[sta::pin_sim_logic_value $pin] ne "1"} {
      lappend failures "bist_select is [sta::pin_sim_logic_value $pin] at [get_full_name $pin] in the bist mode"
      break
    }
  }
}

# Placement and macros
# Macros lie inside the core, overlap no other macro, sit on the manufacturing
# grid and have their M4 pins on M4 tracks, as place_macro puts them.
if {$check_mode eq "func"} {
  if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
  }

  set core   [[block] getCoreArea]
  set grid   [[ord::get_db_tech] getManufacturingGrid]
  set m4     [[ord::get_db_tech] findLayer M4]
  set m4_tracks [[[block] findTrackGrid $m4] getGridY]
  set macros {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend failures "macro $name is off the manufacturing grid"
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
      if {$layer ne "M4"} {
        continue
      }
      set pin_box [$iterm getBBox]
      set centre  [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      if {[lsearch -exact -integer -sorted $m4_tracks $centre] < 0} {
        lappend failures "macro pin $name/[$mterm getName] is off the M4 tracks"
        break
      }
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set a [[lindex $macros $i] getBBox]
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      }
    }
  }

  # Supplies
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      lappend failures "check_power_grid $net: $message"
    }
  }

  # Electrical limits
  # Nothing may be left over a max slew, capacitance or fanout limit once
  # placement has repaired the design.
  set electrical [electrical_violations $out_dir/reports/electrical_check.txt]
  dict for {kind count} $electrical {
    if {$count} {
      lappend failures "$count pins over their max $kind limit (reports/electrical_check.txt)"
    }
  }
  puts "electrical violations by kind: $electrical"
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "ci checks passed in $check_mode mode"
