# ============================================================================
# extract.tcl         Parasitics of the routed database
# ============================================================================

# A session of its own, since extraction drops the router's patches from the
# database that it reads, which must not be written afterwards.
source [file join [file dirname [info script]] load.tcl]

set checkpoint [expr {[info exists ::env(CHECKPOINT)] ? $::env(CHECKPOINT) : "9_route"}]
read_db $out_dir/$checkpoint.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$checkpoint.spef
