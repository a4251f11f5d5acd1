# ============================================================================
# eco8.tcl            Threshold swaps on the clock edit's wires
# ============================================================================

# The clock edit (flow/top/eco7.tcl) moves groups of port registers by 20 to
# 51 ps at SS and routes their clock nets and its hold buffers again, which
# shifts the setup and hold of the paths at both ends of them. The swaps of
# flow/top/eco4.tcl run again on the extracted wires of that edit: its text
# is read with the checkpoints and report names that it uses, 9_eco3 in and
# 9_eco4 out, standing for 9_eco7 and 9_eco8, as flow/top/eco6.tcl reads it,
# so that every round of swaps follows the same rules.
set script_file [file join [file dirname [info script]] eco4.tcl]
set handle [open $script_file]
set script [read $handle]
close $handle
eval [string map {9_eco3 9_eco7 9_eco4 9_eco8 eco4 eco8} $script]
