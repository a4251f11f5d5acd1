# ============================================================================
# scan_swap.tcl       Replace every flip-flop by its scan twin
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

load_netlist_checkpoint 2_floorplan

# DFFHQNx<n> becomes SDFHx<n> of the same flavour. Both give QN = !D while SE is
# low, so the function is kept and the chains later run through QN inverted.
# SI stays open until the chains are stitched by location after placement.
set scan_enable [[block] findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net in $design"
}

set swapped 0
set kept    {}
foreach inst [[block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive flavour]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $name]} {
      lappend kept "[$inst getName] ($name)"
    }
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set inst_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create [block] $scan_master $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# Registers of another kind would leave the chains incomplete.
if {[llength $kept]} {
  error "flip-flops without a scan twin: [join $kept {, }]"
}

set report [open $out_dir/reports/scan_swap.txt w]
puts $report "flip-flops swapped to SDFH: $swapped"
close $report
puts "flip-flops swapped to SDFH: $swapped"

write_checkpoint 3_scan
