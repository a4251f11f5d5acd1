# ============================================================================
# final.tcl           Top fill, final database and extracted timing
# ============================================================================

source [file join [file dirname [info script]] .. load.tcl]
source $flow_dir/electrical.tcl
source $flow_dir/corners.tcl
source $flow_dir/top/links.tcl

load_checkpoint 9_eco11 {slow fast}
source $flow_dir/top/early_views.tcl
read_early_views {slow fast}
set reports $out_dir/reports
suppress_message STA 1111
set ::clock_tree_built 1
read_constraints $sdc_file
set_flow_rc

# Area before fill
# Banks and table SRAMs count as macros.
set core [[block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
array set area {cells 0.0 taps 0.0 macros 0.0}
array set count {instances 0 cells 0 slvt 0}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  incr count(instances)
  if {[$master isBlock]} {
    set kind macros
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind taps
  } else {
    set kind cells
    incr count(cells)
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr count(slvt)
    }
  }
  set area($kind) [expr {$area($kind) + $size}]
}
set handle [open $reports/final_area.txt w]
puts $handle [format "%-20s %d"         instances        $count(instances)]
puts $handle [format "%-20s %d"         "standard cells" $count(cells)]
puts $handle [format "%-20s %.1f um2"   "cell area"      $area(cells)]
puts $handle [format "%-20s %.1f um2"   "macro area"     $area(macros)]
puts $handle [format "%-20s %.1f %%"    "SLVT share"     [expr {100.0 * $count(slvt) / $count(cells)}]]
puts $handle [format "%-20s %.1f %%"    utilization \
  [expr {100.0 * ($area(cells) + $area(taps) + $area(macros)) / $core_area}]]
close $handle
puts [exec cat $reports/final_area.txt]

# Fill
# Each gap takes fill of its neighbours' flavour, so fill of all three is offered.
set fillers {}
foreach vt $vt_flavours {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
report_design_area

# Final database
# Both are written ahead of extraction, which drops the router's patches.
write_checkpoint 10_final
write_def $out_dir/10_final.def
write_verilog -remove_cells $fillers $out_dir/10_final.v

# Extracted timing
# Each corner reads the SPEF on its own, so that neither is left with the
# other's annotation.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/10_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/10_final.spef
}

# Port budgets over the extracted wires
read_constraints $sdc_file
report_corner_slack final $reports/final_slack.txt
report_sink_arrivals final $reports/final_arrivals.txt
report_bank_links final $reports/final_links.txt

report_clock_skew -setup > $reports/final_skew.txt
report_clock_skew -hold >> $reports/final_skew.txt
report_clock_latency > $reports/final_latency.txt
report_checks -path_delay max -scenes slow -path_group clk -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/final_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/final_hold.txt
puts "electrical violations: [electrical_violations $reports/final_electrical.txt]"
