# ============================================================================
# platform.tcl        ASAP7 views, corners and cell choices
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set build_root   [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]

# Threshold flavours
# The first flavour gives the flip-flops and the clock buffers.
set vt_flavours {L R SL}

# Physical views
set tech_lef     $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs    {}
foreach vt $vt_flavours {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_names  {fakeram7_128x64 fakeram_32x46 fakeram7_2048x39}
set macro_lefs   {}
foreach macro $macro_names {
  lappend macro_lefs $platform_dir/lef/$macro.lef
}

# Corners
# SS, TT and FF are the kit's; the fakeram macros have one typical view for all.
set corner_names {slow typical fast}
array set corner_tag {
  slow    SS
  typical TT
  fast    FF
}

proc cell_liberty {corner {unzipped ""}} {
  global lib_dir vt_flavours corner_tag
  set tag $corner_tag($corner)
  set files {}
  foreach vt $vt_flavours {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      set name asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_${date}.lib
      if {$unzipped ne ""} {
        lappend files $unzipped/$name
      } elseif {[file exists $lib_dir/$name]} {
        lappend files $lib_dir/$name
      } else {
        lappend files $lib_dir/$name.gz
      }
    }
  }
  return $files
}

proc macro_liberty {} {
  global lib_dir macro_names
  set files {}
  foreach macro $macro_names {
    lappend files $lib_dir/$macro.lib
  }
  return $files
}

# Cell choices
# DFFHQx4 has no scan twin, so every register maps to DFFHQN and is swapped to SDFH later.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}
set resizer_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFLQ* SDFL*}
set site_name      asap7sc7p5t
set tap_cell       TAPCELL_ASAP7_75t_L
set tie_high       {TIEHIx1_ASAP7_75t_L H}
set tie_low        {TIELOx1_ASAP7_75t_L L}
set port_buffer    BUFx4_ASAP7_75t_R
