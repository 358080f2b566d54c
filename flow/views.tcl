# Hand-off timing view and abstract at one corner
source [file join [file dirname [info script]] lib.tcl]

set corner $::env(VIEW_CORNER)
set final_dir $build_dir/final
set spef_file [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : "$final_dir/${design}_$corner.spef"}]
set lib_file [expr {[info exists ::env(VIEW_LIB)] ? $::env(VIEW_LIB) : "$final_dir/${design}_$corner.lib"}]

# Collect the TT libraries, the same files as at SS
set typical_libs [lmap lib $slow_libs {string map {_SS_ _TT_} $lib}]

# Load one corner alone, since with several loaded a view takes the slow clock-to-output at the fast corner too
foreach lib [concat [set ${corner}_libs] $macro_libs] {
  read_liberty $lib
}
read_db $final_dir/$design.odb

# Read constraints without port driving cells, whose delay would count into every arc of the view
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $rc_script
extract_for_timing $spef_file

log_step "timing view $corner"
report_worst_slack -max
report_worst_slack -min

# The model keeps the derates of this session in its setup and hold checks but not in its clock-to-output arcs, so
# the hand-off derates those arcs after it is written
write_timing_model -library_name ${design}_$corner $lib_file
puts "wrote $lib_file"

if {[info exists ::env(VIEW_LEF)]} {
  log_step "abstract"

  # Take the M9 straps and the vias onto them out of this session's copy, so that the abstract blocks M1 to M8 over
  # the whole block and leaves M9 open but for the supply pins, where the chip's grid lands
  set top_layer [[ord::get_db_tech] findLayer M9]
  set removed 0
  foreach net [[block] getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [$via getTopLayer]
        }
        if {$layer eq $top_layer} {
          odb::dbSBox_destroy $box
          incr removed
        }
      }
    }
  }
  puts "left out $removed M9 shapes and vias"

  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  puts "wrote $::env(VIEW_LEF)"
}
