# ============================================================================
# abstract.tcl        Bank abstract LEF and timing model of one corner
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set corner $::env(VIEW_CORNER)
read_db $out_dir/7_place.odb
read_timing_views $corner

# write_timing_model adds the clock port's driving cell to every arc (25 ps on
# ASAP7), which the top would count twice, so the views are written with the
# SDC's set_driving_cell commands left out. Its case analysis is left out too:
# one model serves every mode of the top, so it keeps the scan arcs, and the
# top holds scan_en and test_mode itself.
foreach command {set_driving_cell set_case_analysis} {
  rename $command ${command}_of_sdc
  proc $command {args} {}
}
read_constraints $sdc_file
foreach command {set_driving_cell set_case_analysis} {
  rename $command {}
  rename ${command}_of_sdc $command
}
set_flow_rc

# Provisional clock tree
# The model's clock tree path is always taken through the clock network, so a
# placed bank without a tree gives the delay of unbuffered clock gates (1.6 ns)
# against arcs timed with ideal clocks. Until the bank's own tree is built, a
# tree is built in this session only and the clocks propagated, so that the
# arcs and the clock tree path agree; nothing of it is saved.
set clock_sinks [llength [[[block] findNet clk] getITerms]]
if {$clock_sinks > 100} {
  clock_tree_synthesis \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L \
    -sink_clustering_enable
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The model carries the bank's own clock latency, not the source's.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name stc_bank_$corner -cell_name stc_bank $out_dir/stc_bank_$corner.lib
write_abstract_lef -bloat_occupied_layers $out_dir/stc_bank.lef
