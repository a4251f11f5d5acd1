# ============================================================================
# eco3.tcl            Last routed bank edit: buffers on nets over the slew limit
# ============================================================================

# After the bank's routed repair and its threshold swaps one scan input was
# left over the slew limit: e_line[136]_reg drives the SI pin of a FIFO
# entry 43 um away, 330.3 ps at SS against 320 (run 2026-12-28-handshake).

set slew_from 9_eco2
set slew_to   9_eco3
source [file join [file dirname [info script]] .. eco_slew.tcl]
