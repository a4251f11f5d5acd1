# ============================================================================
# eco10.tcl           Threshold swaps on the setup clock edit's wires
# ============================================================================

# The setup clock edit (flow/top/eco9.tcl) delays clock gates and capturing
# registers by 20 ps at SS and routes their clock nets and its hold buffers
# again. The swaps of flow/top/eco4.tcl run again on the extracted wires of
# that edit: its text is read with the checkpoints and report names that it
# uses, 9_eco3 in and 9_eco4 out, standing for 9_eco9 and 9_eco10, as
# flow/top/eco6.tcl and flow/top/eco8.tcl read it, so that every round of
# swaps follows the same rules.
set script_file [file join [file dirname [info script]] eco4.tcl]
set handle [open $script_file]
set script [read $handle]
close $handle
eval [string map {9_eco3 9_eco9 9_eco4 9_eco10 eco4 eco10} $script]
