# Picture of a metal-only change
source [file join [file dirname [info script]] picture.tcl]

read_layout $::env(IMAGE_DEF)
set block [ord::get_db_block]

proc read_names {path} {
  set file [open $path]
  set names [lsearch -all -inline -not [split [read $file] "\n"] ""]
  close $file
  return $names
}
set taken [read_names $::env(IMAGE_TAKEN)]
set nets [read_names $::env(IMAGE_NETS)]

# Frame the cells on the rerouted nets and the pins they reach, with a margin. The REVISION tie pairs lie at the west
# end, apart from the rest of a change, and are left out of the frame.
set xs {}
set ys {}
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  if {[llength [lmap iterm [$net getITerms] {
    expr {[regexp $revision_tie_pattern [string map {\\ ""} [[$iterm getInst] getName]]] ? 1 : [continue]}
  }]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
set margin [ord::microns_to_dbu 3.0]
set die [$block getDieArea]
set left [ord::dbu_to_microns [expr {max([$die xMin], [tcl::mathfunc::min {*}$xs] - $margin)}]]
set right [ord::dbu_to_microns [expr {min([$die xMax], [tcl::mathfunc::max {*}$xs] + $margin)}]]
set bottom [ord::dbu_to_microns [expr {max([$die yMin], [tcl::mathfunc::min {*}$ys] - $margin)}]]
set top [ord::dbu_to_microns [expr {min([$die yMax], [tcl::mathfunc::max {*}$ys] + $margin)}]]
puts "[llength $taken] taken spares and [llength $nets] rerouted nets, framed in $left $bottom $right $top um"

# Draw in the viewer, because highlights and labels exist only while it runs
gui::show {
  show_signal_layers "#24243a" true

  # Rerouted nets in the viewer's green highlight group, taken spares in its red one and the free spares in its blue
  foreach name $nets {
    gui::highlight_net $name 0
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$name in $taken} {
      gui::highlight_inst $name 4
    } elseif {[string match ${spare_prefix}_* $name]} {
      gui::highlight_inst $name 7
    }
  }
  set line [expr {($top - $bottom) / 30.0}]
  gui::add_label $left [expr {$top + $line}] "rerouted nets ([llength $nets])" "left center" "#30b040" 10
  gui::add_label [expr {$left + ($right - $left) / 3}] [expr {$top + $line}] "taken spares ([llength $taken])" \
    "left center" red 10
  gui::add_label [expr {$left + 2 * ($right - $left) / 3}] [expr {$top + $line}] "free spares" "left center" "#6080ff" 10
  save_image -width $::env(IMAGE_WIDTH) -area [list $left $bottom $right [expr {$top + 2 * $line}]] $::env(IMAGE_PNG)
  puts "wrote $::env(IMAGE_PNG)"
} false
