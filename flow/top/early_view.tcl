# ============================================================================
# early_view.tcl      The top's early view of one corner
# ============================================================================

# flow/early_view.tcl reads the bank's timing model only, whose outputs then
# arrive at their latest, and the top's earliest arrivals through the banks
# (scan_out from the bank chains, for one) would come out late. The bank's
# early view of the same corner is therefore read as the minimum library once
# the model is loaded. That script has no step of its own for it, so it is
# read just ahead of the parasitics.
rename read_spef read_spef_of_sta
proc read_spef {args} {
  read_liberty -min $::bank_dir/stc_bank_$::env(VIEW_CORNER)_early.lib
  read_spef_of_sta {*}$args
}
source [file join [file dirname [info script]] .. early_view.tcl]
