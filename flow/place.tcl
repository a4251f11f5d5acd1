# ============================================================================
# place.tcl           Global placement and timing repair
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/electrical.tcl

load_checkpoint 6_pdn

# Port buffers
# buffer_ports leaves out the ports that case analysis holds, among them
# scan_en, test_mode and the gated scan outputs, which switch in test. The
# case analysis is lifted while it runs.
set held [free_scan_controls]
buffer_ports -inputs -outputs -buffer_cell $port_buffer
hold_scan_controls $held

# Tie cells
# Synthesis leaves one tie cell of each kind, whose wires would cross the
# outline, so every load gets its own, placed beside it.
foreach {cell port} [concat $tie_high $tie_low] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}

# Global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Scan chains
source $flow_dir/scan_stitch.tcl

# Electrical repair
# repair_design leaves a net that case analysis holds unbuffered, so scan_en
# and test_mode are freed while it runs and held again for timing repair. The
# margins keep the slews that legalization changes within their limits.
estimate_parasitics -placement
set held [free_scan_controls]
repair_design -slew_margin 10 -cap_margin 10
hold_scan_controls $held
detailed_placement

# Setup repair
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_checkpoint 7_place
