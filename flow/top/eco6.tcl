# ============================================================================
# eco6.tcl            Threshold swaps once more, on the last routed edit
# ============================================================================

# The last routed edit (flow/top/eco5.tcl) routed two nets again, and its
# router's passes over their neighbourhood left one endpoint on the spine,
# u_rsp_west[3]/out_data[17]_reg, at -7.1 ps at SS, which had met setup
# after the threshold swaps (run 2026-12-27-closure-6). The swaps of
# flow/top/eco4.tcl run again on the extracted wires of that edit: its text
# is read with the checkpoints and report names that it uses, 9_eco3 in and
# 9_eco4 out, standing for 9_eco5 and 9_eco6, so that both rounds follow
# the same rules.
set script_file [file join [file dirname [info script]] eco4.tcl]
set handle [open $script_file]
set script [read $handle]
close $handle
eval [string map {9_eco3 9_eco5 9_eco4 9_eco6 eco4 eco6} $script]
