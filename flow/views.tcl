# ============================================================================
# views.tcl           Resolved SDC of one level and mode
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_db $out_dir/10_final.odb
read_timing_views slow
set_flow_rc
read_spef $out_dir/10_final.spef

# The port budgets are set against a register near the mean clock arrival,
# which only a built tree gives, so the SDC names that register's clock pin.
set ::clock_tree_built 1
read_constraints $sdc_file

# Clocks as on the routed layout
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 3 $::env(VIEW_SDC)

# Units
# write_sdc gives its values in the session's units, ps and fF from the kit's
# Liberty, without saying so, so the units are stated after its header.
set handle [open $::env(VIEW_SDC)]
set lines [split [read $handle] "\n"]
close $handle
set first [lsearch -exact $lines "current_design $design"]
if {$first < 0} {
  error "no current_design line in $::env(VIEW_SDC)"
}
set handle [open $::env(VIEW_SDC) w]
puts -nonewline $handle [join [linsert $lines [expr {$first + 1}] "set_units -time ps -capacitance fF"] "\n"]
close $handle
