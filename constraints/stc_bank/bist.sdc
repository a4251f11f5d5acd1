# ============================================================================
# bist.sdc            Bank partition, memory BIST mode at 1.0 GHz
# ============================================================================

set clk_period 1000

# Mode
# Scan and test held off as in the functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# The BIST select register is held active, so that every SRAM is timed from the
# BIST engine. Its cell has only an inverted output, so QN is held at 0.
set_case_analysis 0 [get_pins u_bist/bist_select_reg/QN]

source [file join [file dirname [info script]] bank.sdc]
