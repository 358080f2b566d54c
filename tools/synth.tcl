# Synthesis of the slice
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out_dir $::env(SYNTH_OUT)
set top $::env(SYNTH_TOP)
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# Read SS libraries, macro last
foreach vt {L R SL} {
  foreach group {SIMPLE_${vt}VT AO_${vt}VT OA_${vt}VT INVBUF_${vt}VT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_[subst $group]_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib]
}
read_liberty $lib_dir/fakeregfile_128x64.lib

# Bar cells without a scan twin, scan cells, latches and weak cells
set_dont_use {DFFHQx4* DFFLQ* DFFLQN* SDF* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* *x1p*_ASAP7* *xp*_ASAP7*}

# Keep registers by name and polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep the units apart so that every cell carries its unit's path
set_keep_hierarchy -in_place agg_*

read_rtl -top $top -include $::env(SYNTH_INCLUDE) {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages

report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_register_record $out_dir/synth_registers.tsv
write_netlist -flat -paths $out_dir/$top.v
write_netlist $out_dir/${top}_modules.v
