# Layout picture
source [file join [file dirname [info script]] platform.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Show cells and macros over the top supply layers only
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  lappend options -display_option [list "Layers/$layer" false]
}
lappend options -display_option {"Misc/Instances/Names" false}
lappend options -display_option {"Tracks/Pref" false}
lappend options -display_option {"Tracks/Non Pref" false}
save_image {*}$options -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
