# ============================================================================
# macros.tcl          Bank and table placement, keep-outs and taps
# ============================================================================

source [file join [file dirname [info script]] .. load.tcl]

load_netlist_checkpoint 3_scan
source $out_dir/plan.tcl

set core [[block] getCoreArea]
set core_left   [microns [$core xMin]]
set core_right  [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top    [microns [$core yMax]]

# Banks
# The four banks stand in a row on the south edge, bank 0 at the west, with
# the spine above them.
set banks {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] eq "stc_bank"} {
    if {![regexp {^u_bank(\d)$} [$inst getName] -> index]} {
      error "bank instance [$inst getName] has no bank number"
    }
    dict set banks $index $inst
  }
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3}} {
  error "expected banks 0 to 3, found [lsort -integer [dict keys $banks]]"
}
set bank_width [microns [[[dict get $banks 0] getMaster] getWidth]]
dict for {index inst} $banks {
  set x [expr {$core_left + $west_width + $index * ($bank_width + $channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation R0
}

# Table macros
# Both stand upright on the south edge at the east end, leaving the passage
# above them to the spine. The west one is MY, with its pins on its east
# side, and the east one R0, with its pins on its west side, so that both
# face the table logic between them.
set tables {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
    lappend tables $inst
  }
}
if {[llength $tables] != 2} {
  error "expected two table macros, found [llength $tables]"
}
set tables [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tables]
set table_width [microns [[[lindex $tables 0] getMaster] getWidth]]
set east_x [expr {$core_right - $channel - $halo - $table_width}]
set west_x [expr {$east_x - $table_gap - $table_width}]
place_macro -macro_name [[lindex $tables 0] getName] -location [list $west_x $core_bottom] -orientation MY
place_macro -macro_name [[lindex $tables 1] getName] -location [list $east_x $core_bottom] -orientation R0

# Channels
# No top cell goes into the channels between banks, which carry the ring and
# scan wires from bank to bank and the M7 straps: their rows are cut away and
# the placer also sees a blockage there.
set bank_top [microns [[[dict get $banks 0] getBBox] yMax]]
set channels {}
for {set index 0} {$index < 3} {incr index} {
  set left  [microns [[[dict get $banks $index] getBBox] xMax]]
  set right [microns [[[dict get $banks [expr {$index + 1}]] getBBox] xMin]]
  lappend channels [list $left $right]
  odb::dbBlockage_create [block] [dbu $left] [dbu $core_bottom] [dbu $right] [dbu $bank_top]
}
foreach row [[block] getRows] {
  set box [$row getBBox]
  if {[microns [$box yMin]] >= $bank_top} {
    continue
  }
  set site   [$row getSite]
  set step   [$site getWidth]
  set origin [lindex [$row getOrigin] 0]
  set y      [lindex [$row getOrigin] 1]
  set orient [$row getOrient]
  set name   [$row getName]
  set pieces {}
  set from   $origin
  foreach channel $channels {
    lassign $channel left right
    lappend pieces [list $from [dbu $left]]
    set from [expr {$origin + int(ceil(double([dbu $right] - $origin) / $step)) * $step}]
  }
  lappend pieces [list $from [$box xMax]]
  odb::dbRow_destroy $row
  set part 0
  foreach piece $pieces {
    lassign $piece start end
    set sites [expr {($end - $start) / $step}]
    if {$sites > 0} {
      odb::dbRow_create [block] ${name}_[incr part] $site $start $y $orient HORIZONTAL $sites $step
    }
  }
}

# Keep-outs
# As in the bank, rows are cut 2 um around each block and macro.
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
tapcell \
  -distance       25 \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $halo \
  -halo_width_y   $halo

# ----------------------------------------------------------------------------
# Spine registers by wire length
# ----------------------------------------------------------------------------

# A bank's port budget leaves the top 300 ps between its link register and
# the bank pin, about 215 um of buffered spine wire at SS, while a path
# between two of the top's registers has the whole cycle. Each register that
# meets a bank pin is therefore placed in the spine above the pins it serves,
# and the long run lies between the top's own registers. The placer has no
# reason to move a register along a link, whose wire length is the same
# anywhere between its ends, and its fences diverged (GPL-0307), so the
# registers are placed here and kept FIRM. Each takes a slot wide enough for
# the largest scan flop, in every second row, which leaves room for resizing
# and for the repair buffers.
proc pin_span {bank patterns} {
  set left  1e9
  set right -1e9
  set origin [microns [lindex [$bank getLocation] 0]]
  foreach mterm [[$bank getMaster] getMTerms] {
    set name [$mterm getName]
    set found 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set found 1
      }
    }
    if {!$found} {
      continue
    }
    set box [$mterm getBBox]
    set centre [expr {$origin + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set left  [expr {min($left, $centre)}]
    set right [expr {max($right, $centre)}]
  }
  if {$left > $right} {
    error "no pin of [$bank getName] matches $patterns"
  }
  return [list $left $right]
}

# Rows of the spine by height. The keep-outs of the table macros split each
# of them in three.
set spine_rows {}
foreach row [[block] getRows] {
  set bottom [[$row getBBox] yMin]
  if {[microns $bottom] >= $bank_top + $halo} {
    dict lappend spine_rows $bottom $row
  }
}
set slot_width 2.16

proc place_registers {name pattern left right} {
  global spine_rows slot_width
  set members {}
  foreach inst [[block] getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    if {[string match $pattern $plain]} {
      lappend members [list $plain $inst]
    }
  }
  if {![llength $members]} {
    error "no instance matches $pattern for $name"
  }
  set members [lsort -dictionary -index 0 $members]
  set heights [lsort -integer [dict keys $spine_rows]]
  set placed 0
  for {set index 0} {$index < [llength $heights] && $placed < [llength $members]} {incr index 2} {
    set bottom [lindex $heights $index]
    set taken {}
    foreach inst [[block] getInsts] {
      set box [$inst getBBox]
      if {![$inst isPlaced] || [$box yMin] != $bottom} {
        continue
      }
      if {[$inst getPlacementStatus] eq "FIRM"} {
        lappend taken [list [$box xMin] [expr {[$box xMin] + [dbu $slot_width]}]]
      } else {
        lappend taken [list [$box xMin] [$box xMax]]
      }
    }
    foreach row [dict get $spine_rows $bottom] {
      set box    [$row getBBox]
      set site   [[$row getSite] getWidth]
      set origin [lindex [$row getOrigin] 0]
      for {set x [dbu $left]} {$x + [dbu $slot_width] <= [dbu $right] && $placed < [llength $members]} \
          {incr x [dbu $slot_width]} {
        set x [expr {$origin + ($x - $origin + $site - 1) / $site * $site}]
        set free [expr {$x >= [$box xMin] && $x + [dbu $slot_width] <= [$box xMax]}]
        foreach span $taken {
          if {[lindex $span 0] < $x + [dbu $slot_width] && $x < [lindex $span 1]} {
            set free 0
          }
        }
        if {!$free} {
          continue
        }
        set inst [lindex $members $placed 1]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $bottom
        $inst setPlacementStatus FIRM
        incr placed
      }
    }
  }
  if {$placed < [llength $members]} {
    error "$name: [llength $members] registers, room for $placed"
  }
  puts [format "%-16s %4d registers over x %7.1f to %7.1f um" $name $placed $left $right]
}

# Request and return slices, one above each bank's link pins, so that every
# bank sees the same single register each way.
set margin 10.0
dict for {index bank} $banks {
  lassign [pin_span $bank {in_valid in_data*}] left right
  place_registers request_slice_$index "g_link\\\[$index\\\].u_request_slice*" \
    [expr {$left - $margin}] [expr {$right + $margin}]
  lassign [pin_span $bank {out_valid out_data*}] left right
  place_registers return_slice_$index "g_link\\\[$index\\\].u_return_slice*" \
    [expr {$left - $margin}] [expr {$right + $margin}]
}

# Eviction slices of banks 0 and 1, above their eviction pins.
foreach index {0 1} {
  lassign [pin_span [dict get $banks $index] {evict_*}] left right
  place_registers evict_slice_$index "g_evict_slice\\\[$index\\\]*" \
    [expr {$left - $margin}] [expr {$right + $margin}]
}

# Fill registers, each midway between the farthest fill pins of the two banks
# that it drives: the fill slice for banks 0 and 1, and the AXI unit's own
# fill register for banks 2 and 3.
foreach {name pattern first second} {
  fill_slice    u_fill_slice*         0 2
  fill_register u_axi/fill_*_reg      2 4
} {
  set ends {}
  for {set index $first} {$index < $second} {incr index} {
    lappend ends {*}[pin_span [dict get $banks $index] {fill_valid fill_data*}]
  }
  set middle [expr {([tcl::mathfunc::min {*}$ends] + [tcl::mathfunc::max {*}$ends]) / 2}]
  place_registers $name $pattern [expr {$middle - 2 * $margin}] [expr {$middle + 2 * $margin}]
}

write_checkpoint 4_macros
