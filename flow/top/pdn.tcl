# ============================================================================
# pdn.tcl             Top power grid, M1 to M9 under the bumps
# ============================================================================

source [file join [file dirname [info script]] .. load.tcl]

load_netlist_checkpoint 5_pins

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bumps
# Bumps stand on a 50 um pitch from 25 um off the south-west corner, VDD where
# the column and row numbers add up to an even number and VSS elsewhere.
set bump_pitch 50.0
set bump_first 25.0
set die [[block] getDieArea]

set bumps [open $out_dir/bumps.csv w]
puts $bumps "net,x_um,y_um"
for {set column 0} {$bump_first + $column * $bump_pitch < [microns [$die xMax]]} {incr column} {
  for {set row 0} {$bump_first + $row * $bump_pitch < [microns [$die yMax]]} {incr row} {
    set x [expr {$bump_first + $column * $bump_pitch}]
    set y [expr {$bump_first + $row * $bump_pitch}]
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    puts $bumps "$net,$x,$y"
  }
}
close $bumps

# Bank supply pins
# Each bank's M6 supply pins are VSS and VDD stripes in pairs, 0.384 um apart,
# on a 5.4 um pitch, each written as segments in the bank's abstract. M7
# straps cross them on multiples of 5.4 um from the bank's centre line.
set bank_first  [[block] findInst u_bank0]
set bank_second [[block] findInst u_bank1]
set bank_pitch  [microns [expr {[lindex [$bank_second getLocation] 0] - [lindex [$bank_first getLocation] 0]}]]
set pin_pitch   5.4
set stripe_y    {}
foreach net {VDD VSS} {
  set lowest {}
  foreach mpin [[[$bank_first getMaster] findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      set shape [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
      if {![llength $lowest] || [$box yMin] < [lindex $lowest 0]} {
        set lowest $shape
      } elseif {[$box yMin] == [lindex $lowest 0]} {
        lset lowest 2 [expr {min([lindex $lowest 2], [$box xMin])}]
        lset lowest 3 [expr {max([lindex $lowest 3], [$box xMax])}]
      }
    }
  }
  lassign $lowest bottom top left right
  dict set stripe_y $net [microns [expr {($bottom + $top) / 2}]]
  set bank_centre [microns [expr {($left + $right) / 2}]]
}
set pair_y [expr {[microns [lindex [$bank_first getLocation] 1]] \
  + ([dict get $stripe_y VDD] + [dict get $stripe_y VSS]) / 2}]

# Core grid
# M1 and M2 rails and M5 and M6 straps feed the top's own cells, and M7 straps
# join them to the mesh. M8 and M9 carry power only, so both are drawn at the
# deck's limits, 2.0 um wide at most and 1.0 um apart.
set core [[block] getCoreArea]
set core_left   [microns [$core xMin]]
set core_bottom [microns [$core yMin]]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.0   -pitch 10.8 -offset 2.0

# M8 straps follow the bank pins, VSS a quarter pitch below each pin pair and
# VDD a quarter pitch above, so that every stripe lies 0.3 um from its own
# net's M8 and reaches it through a short M7 run.
set m8_width [expr {$pin_pitch / 2 - 1.0}]
set m8_offset [expr {$pair_y - $pin_pitch / 4 - $core_bottom}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing 1.0 -pitch $pin_pitch \
  -offset $m8_offset -starts_with GROUND

# The M9 pitch divides the bank pitch by the number of 6 um pairs that fit,
# so that every bank sees the same straps, VDD a quarter pitch west of its
# centre line and VSS a quarter pitch east.
set m9_pairs [expr {int($bank_pitch / 6.0)}]
set m9_pitch [expr {ceil($bank_pitch / $m9_pairs * 500) / 500.0}]
set m9_centre [expr {[microns [lindex [$bank_first getLocation] 0]] + $bank_centre - $m9_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing [expr {$m9_pitch / 2 - 2.0}] -pitch $m9_pitch \
  -offset [expr {fmod($m9_centre - $core_left, $m9_pitch)}] -starts_with POWER

# Via pitches follow the kit's rules that pdngen's defaults break: V6 needs
# 45 nm between cuts and V8 a pitch of 0.114 um.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Bank grids
# Each bank is reached only from M7, through its M6 supply pins. Pairs of M7
# straps cross the bank every 10.8 um, with a VDD strap on the centre line.
# Around that line, VDD straps every 2.3 um alternate with narrow VSS straps
# 0.575 um off them. They were added while the bank's pins were whole straps,
# whose current the drop analysis draws at their middle, and are kept since
# the grid was studied with them once the pins were segmented.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells stc_bank -halo {0 0 0 0}
add_pdn_stripe -grid banks -layer M7 -width 0.544 -pitch 10.8 -offset [expr {fmod($bank_centre, 10.8)}] -nets VDD
add_pdn_stripe -grid banks -layer M7 -width 0.544 -pitch 10.8 -offset [expr {fmod($bank_centre, 10.8) + 5.4}] -nets VSS
add_pdn_stripe -grid banks -layer M7 -width 0.544 -pitch 2.3  -offset [expr {$bank_centre - 4.6}] \
  -nets VDD -number_of_straps 5
add_pdn_stripe -grid banks -layer M7 -width 0.288 -pitch 1.15 -offset [expr {$bank_centre - 4.025}] \
  -nets VSS -number_of_straps 8
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid banks -layers {M7 M8}

# Table SRAM grids
# As in the bank, M5 straps over each upright table macro meet its M4 rails,
# and M6 straps at the core's pitch carry them up to M7.
define_pdn_grid -name tables -voltage_domains CORE -macro -cells fakeram7_2048x39 -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid tables -layer M5 -width 0.216 -spacing 0.072 -pitch 1.35 -offset 0.6
add_pdn_stripe -grid tables -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_connect -grid tables -layers {M4 M5}
add_pdn_connect -grid tables -layers {M5 M6}
add_pdn_connect -grid tables -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
trim_rail_vias

write_checkpoint 6_pdn
