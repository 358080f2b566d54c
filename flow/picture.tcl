# Picture settings
source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] settings.tcl]
if {[info exists ::env(FLOW_GRADE_SETTINGS)]} {
  foreach grade_settings $::env(FLOW_GRADE_SETTINGS) {
    source $grade_settings
  }
}

# Read the cell views and a layout
proc read_layout {def} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  read_def $def
}

# Show the signal layers in one faint colour and hide the supplies, tracks and physical cells
proc show_signal_layers {color scale_bar} {
  gui::set_display_controls "Layers/*" visible false
  set tech [ord::get_db_tech]
  lassign [split $::signal_layers -] lowest highest
  for {set level [[$tech findLayer $lowest] getRoutingLevel]} {$level <= [[$tech findLayer $highest] getRoutingLevel]} {incr level} {
    set layer [[$tech findRoutingLayer $level] getName]
    gui::set_display_controls "Layers/$layer" visible true
    gui::set_display_controls "Layers/$layer" color $color
  }
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Tracks/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible $scale_bar
}
