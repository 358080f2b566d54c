# Layout picture
source [file join [file dirname [info script]] platform.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Hide the layers named, by default every metal layer, so that the cells and macros show
set hidden {M1 M2 M3 M4 M5 M6 M7 M8 M9}
if {[info exists ::env(IMAGE_HIDE)]} {
  set hidden $::env(IMAGE_HIDE)
}
set options {}
foreach layer $hidden {
  lappend options -display_option [list "Layers/$layer" false]
}
lappend options -display_option {"Nets/Power" false}
lappend options -display_option {"Nets/Ground" false}
lappend options -display_option {"Misc/Instances/Names" false}
lappend options -display_option {"Tracks/Pref" false}
lappend options -display_option {"Tracks/Non Pref" false}
save_image {*}$options -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
