# ============================================================================
# shift.sdc           Top level, scan shift mode at 100 MHz
# ============================================================================

set clk_period 10000

# Mode
# Every chain shifts, and every clock gate is held open by scan_en.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] top.sdc]
