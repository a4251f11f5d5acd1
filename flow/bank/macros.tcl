# ============================================================================
# macros.tcl          Bank SRAM placement, keep-outs and taps
# ============================================================================

source [file join [file dirname [info script]] .. load.tcl]

load_netlist_checkpoint 3_scan

set core [[block] getCoreArea]
set core_left   [microns [$core xMin]]
set core_right  [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top    [microns [$core yMax]]
set halo        2.0

# Plane macros
# The planes stand in one row along the south edge, in four pairs, 0 and 1 at
# the west end. The west plane of a pair is mirrored, so that both pin edges
# face the channel between them, where the read data are registered and the
# write data driven, and the lanes above the row take every plane's bits
# within half a bank. The backs of neighbouring pairs abut.
set planes {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    if {![regexp {(\d+)[^0-9]*$} [regsub {/u_macro$} [$inst getName] ""] -> index]} {
      error "plane macro [$inst getName] has no plane number"
    }
    dict set planes $index $inst
  }
}
if {[lsort -integer [dict keys $planes]] ne {0 1 2 3 4 5 6 7}} {
  error "expected plane macros 0 to 7, found [lsort -integer [dict keys $planes]]"
}

set plane_width  [microns [[[dict get $planes 0] getMaster] getWidth]]
set site_width   [microns [[[lindex [[block] getRows] 0] getSite] getWidth]]
set pair_channel [expr {floor(($core_right - $core_left - 8 * $plane_width) / 4 / $site_width) * $site_width}]
set pair_pitch   [expr {2 * $plane_width + $pair_channel}]
set pair_start   [expr {$core_left + ($core_right - $core_left - 4 * $pair_pitch) / 2}]
if {$pair_channel < 2 * $halo + 8.0} {
  error [format "plane channels of %.2f um leave no rows for the read registers" $pair_channel]
}
dict for {index inst} $planes {
  set pair_left [expr {$pair_start + ($index / 2) * $pair_pitch}]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $pair_left $core_bottom] -orientation MY
  } else {
    set x [expr {$pair_left + $plane_width + $pair_channel}]
    place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation R0
  }
}

# Tag macro
# The tag SRAM sits in the middle of the north strip, its pins facing west
# towards the way compare.
set tag {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_32x46"} {
    lappend tag $inst
  }
}
if {[llength $tag] != 1} {
  error "expected one tag macro, found [llength $tag]"
}
set tag_width  [microns [[[lindex $tag 0] getMaster] getWidth]]
set tag_height [microns [[[lindex $tag 0] getMaster] getHeight]]
set tag_x [expr {($core_left + $core_right) / 2 - $tag_width / 2 + 8.0}]
set tag_y [expr {$core_top - $tag_height - 4.0}]
place_macro -macro_name [[lindex $tag 0] getName] -location [list $tag_x $tag_y] -orientation R0

# Keep-outs
# Rows are cut 2 um around every macro, which keeps cells off its edges and
# leaves the pin side free for the router's access. The keep-out is made by the
# rows alone: with instance halos as well, global placement diverged (GPL-0305).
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
