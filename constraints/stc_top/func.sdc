# ============================================================================
# func.sdc            Top level, functional mode
# ============================================================================

set clk_period 1000

# Mode
# Scan and test held off, so the chains' test_mode gates remove the scan paths.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] top.sdc]
