# ASAP7 platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform_dir/lef/fakeregfile_128x64.lef]

# Collect SS libraries for every threshold flavor
set slow_libs {}
foreach vt {R L SL} {
  foreach group {SIMPLE AO OA INVBUF} {
    lappend slow_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
  }
  lappend slow_libs $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}

# Collect FF libraries for the hold corner, the same files as at SS
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]

# Keep the macro library last because the first library sets the time unit
set macro_libs [list $lib_dir/fakeregfile_128x64.lib]

set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set filler_cells [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set rc_script $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules

# Bar weak cells with poor pin access, and flops without a scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* DHL* DLL*}

# Pair each plain flop with its scan twin
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
