# Layout picture
source [file join [file dirname [info script]] platform.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Show cells and macros, with the power grid dimmed to the top layers
gui::set_display_controls "*" visible true
gui::set_display_controls "Nets/Power" visible [expr {$::env(IMAGE_POWER) ? "true" : "false"}]
gui::set_display_controls "Nets/Ground" visible [expr {$::env(IMAGE_POWER) ? "true" : "false"}]
gui::set_display_controls "Misc/Instances/names" visible false
gui::set_display_controls "Tracks/*" visible false
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_PNG)
