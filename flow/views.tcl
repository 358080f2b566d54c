# Hand-off timing view and abstract at one corner
source [file join [file dirname [info script]] lib.tcl]

# Load one corner alone, since with several loaded a view takes the slow clock-to-output at the fast corner too
set corner $::env(VIEW_CORNER)
foreach lib [concat [set ${corner}_libs] $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/final/$design.odb

# Read constraints without port driving cells, whose delay would count into every arc of the view
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $rc_script
extract_for_timing $build_dir/final/${design}_$corner.spef

log_step "timing view $corner"
write_timing_model -library_name ${design}_$corner $build_dir/final/${design}_$corner.lib

if {[info exists ::env(VIEW_LEF)]} {
  log_step "abstract"
  write_abstract_lef $::env(VIEW_LEF)
}
