# ============================================================================
# route.tcl           Global and detailed routing of the bank
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/electrical.tcl
source $flow_dir/corners.tcl

load_checkpoint 8_cts {slow fast}
set reports $out_dir/reports
suppress_message STA 1111
set ::clock_tree_built 1
read_constraints $sdc_file
set_flow_rc

# Global route
# Clock nets take M4 to M6 with the signal nets' adjustment.
set_global_routing_layer_adjustment M2-M6 0.25
pin_access
global_route -congestion_report_file $reports/route_congestion.rpt -congestion_iterations 30 -verbose

estimate_parasitics -global_routing
report_corner_slack groute $reports/groute_slack.txt

# Repair on global-route parasitics
# Only what the routed estimate breaks is repaired, and the moved cells'
# nets are routed again. Extracted slews came out up to 12% above this
# estimate, hence the margins of 20%.
set held [free_scan_controls]
repair_design -slew_margin 20 -cap_margin 20
hold_scan_controls $held
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 15

# Shift paths
# Their hold is repaired with the scan controls free, where the functional
# SDC times them at 1 GHz against the scan ports' 4 ns budget. The setup
# misses that this shows are not real, since shift runs at 100 MHz, and
# would stop the repair, so they are allowed. Without this pass a scan input
# missed hold by 4.9 ps at FF in the shift mode (run bank-route-6).
set held [free_scan_controls]
repair_timing -hold -hold_margin 15 -allow_setup_violations
hold_scan_controls $held
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt

estimate_parasitics -global_routing
report_corner_slack repaired $reports/groute_repaired_slack.txt
report_design_area
write_checkpoint 9_groute

# Trial runs of a new outline stop here, on the repaired global route.
if {[info exists ::env(ROUTE_GLOBAL_ONLY)] && $::env(ROUTE_GLOBAL_ONLY)} {
  exit
}

# Antennas
check_antennas -report_file $reports/route_antennas.txt

# Detailed route
# The layers are those of set_routing_layers, M2 to M6.
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

check_antennas -report_file $reports/route_antennas_detailed.txt
report_design_area

write_checkpoint 9_route
