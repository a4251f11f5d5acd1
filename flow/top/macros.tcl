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
# Both are turned by 90 degrees and stacked under the north edge at the east
# end. The upper one is R90, with its pins on its south side, and the lower
# one MYR90, with its pins on its north side, so that both face the table
# logic between them.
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
set table_width  [microns [[[lindex $tables 0] getMaster] getHeight]]
set table_height [microns [[[lindex $tables 0] getMaster] getWidth]]
set table_x [expr {$core_right - $channel - $table_width}]
set upper_y [expr {$core_top - $halo - $table_height}]
set lower_y [expr {$upper_y - $table_gap - $table_height}]

# place_macro sizes a turned macro as if it were upright (MPL-0034), so these
# are placed through the database and moved onto the tracks by hand: the pin
# row onto an M4 track and the pins onto M5 tracks.
proc place_turned {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  set pin  [lindex [lsearch -all -inline -not [lmap iterm [$inst getITerms] {
    expr {[[$iterm getMTerm] getSigType] in {POWER GROUND} ? "" : $iterm}
  }] ""] 0]
  set box  [$pin getBBox]
  set m4   [[[block] findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
  set m5   [[[block] findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set pitch_x [expr {[lindex $m5 1] - [lindex $m5 0]}]
  set pitch_y [expr {[lindex $m4 1] - [lindex $m4 0]}]
  set shift_x [expr {([lindex $m5 0] - $centre_x) % $pitch_x}]
  set shift_y [expr {([lindex $m4 0] - $centre_y) % $pitch_y}]
  lassign [$inst getLocation] location_x location_y
  $inst setLocation [expr {$location_x + $shift_x - $pitch_x}] [expr {$location_y + $shift_y - $pitch_y}]
  $inst setPlacementStatus FIRM
}
place_turned [lindex $tables 0] $table_x $upper_y R90
place_turned [lindex $tables 1] $table_x $lower_y MYR90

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

write_checkpoint 4_macros
