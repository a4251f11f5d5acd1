# ============================================================================
# eco5.tcl            Last routed top edit: buffers on nets over the slew limit
# ============================================================================

# After the threshold swaps one pin was left over the slew limit: the load
# of a register output of u_evict_slice[0] whose net the third repair had
# routed again over 155 um, 43 um of it on M2 (329.4 ps at SS with the
# register at its strongest flavour, run 2026-12-27-closure-6). A net with
# many loads wants the clusters of the third repair (flow/top/eco3.tcl).

set slew_from 9_eco4
set slew_to   9_eco5
source [file join [file dirname [info script]] .. eco_slew.tcl]
