# ============================================================================
# place.tcl           Global placement and timing repair
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

load_checkpoint 6_pdn

# Port buffers
# buffer_ports leaves out inputs under case analysis, so scan_en and test_mode
# get theirs by insert_buffer.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port {scan_en test_mode} {
  set net [[block] findNet $port]
  if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
    insert_buffer -buffer_cell $port_buffer -net $port -buffer_name ${port}_input_buffer
  }
}

# Global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Scan chains
source $flow_dir/scan_stitch.tcl

# Electrical and setup repair
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_checkpoint 7_place
