# ============================================================================
# synth.tcl           Yosys synthesis to ASAP7 cells
# ============================================================================

yosys -import
source [file join [file dirname [info script]] platform.tcl]

set design    $::env(DESIGN)
set out_dir   $::env(OUT_DIR)
set lib_cache $::env(LIB_CACHE)
file mkdir $out_dir/reports

# Cell and macro views
# Liberty for ABC must be plain text, so the slow corner comes from the unzipped copies.
set liberty_files [concat [cell_liberty slow $lib_cache] [macro_liberty]]
foreach lib $liberty_files {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Elaboration
set slang_args [list --top $design -D SYNTHESIS --ignore-assertions --keep-hierarchy]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Kept hierarchy
# Modules named here keep their boundary, so that their registers keep a hierarchical
# name and their logic stays together; every other module is flattened into its parent.
foreach module [tee -q -s result.string select -list-mod =*] {
  set base [regsub {\$.*$} [string trimleft $module "\\"] ""]
  if {$base in $::env(KEEP_MODULES)} {
    setattr -mod -set keep_hierarchy 1 $module
  }
}

# Generic synthesis
# No adder map and no generic ABC pass: the final ABC run maps adders and comparators for delay.
synth -top $design -flatten -noabc -run :fine
opt -purge
synth -top $design -flatten -noabc -run fine:check
opt -purge

# Register names
# Each flip-flop takes the name of the register bit it holds, for equivalence and constraints.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Flip-flops
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
set flop_liberty [lsearch -inline [cell_liberty slow $lib_cache] *_SEQ_[lindex $vt_flavours 0]VT_*]
dfflibmap -liberty $flop_liberty {*}$dont_use_args
opt

# Logic mapping
setundef -zero
set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
set abc_liberty {}
foreach lib [cell_liberty slow $lib_cache] {
  lappend abc_liberty -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$abc_liberty {*}$dont_use_args -constr $constraint_file

# Hard blocks
# OpenROAD's Verilog reader takes no parameters on an instance, and a hard
# block's instances keep only their ports.
foreach module $::env(BLACKBOXES) {
  set dump [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}

# Netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# Reports
set stat_liberty {}
foreach lib $liberty_files {
  lappend stat_liberty -liberty $lib
}
tee -o $out_dir/reports/synth_stat.txt stat -top $design {*}$stat_liberty
tee -o $out_dir/reports/synth_check.txt check

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
