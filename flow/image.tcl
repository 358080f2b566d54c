# Layout picture
source [file join [file dirname [info script]] picture.tcl]

read_layout $::env(IMAGE_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Collect the bit-slice registers by group
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  foreach {group anchor values patterns} $slice_groups {
    foreach {pattern place} $patterns {
      if {[regexp $pattern $name]} {
        dict lappend registers $group $inst
      }
    }
  }
}
dict for {group members} $registers {
  puts "$group: [llength $members] registers"
}

# Sort the signal pins by the nearest die edge
set edges {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  set distances [list \
    north [expr {[$die yMax] - [$box yMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    west [expr {[$box xMin] - [$die xMin]}] \
    east [expr {[$die xMax] - [$box xMax]}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
  dict lappend edges $edge [list [$bterm getName] $layer [ord::dbu_to_microns [$box xMin]]]
}

# Name each edge by its buses, grouped on their first word
set edge_text {}
dict for {edge pins} $edges {
  set words {}
  set layers {}
  foreach pin $pins {
    lassign $pin name layer
    set bus [regsub {\[.*} $name ""]
    dict set words [lindex [split $bus _] 0] $bus 1
    dict set layers $layer 1
  }
  set buses [lmap word [lsort [dict keys $words]] {
    if {[dict size [dict get $words $word]] > 1} {
      string cat $word _*
    } else {
      dict keys [dict get $words $word]
    }
  }]
  dict set edge_text $edge "$edge edge: [join $buses {, }] ([llength $pins] pins on [join [dict keys $layers] /])"
  puts [dict get $edge_text $edge]
}

# Draw in the viewer, because highlights and labels exist only while it runs
gui::show {
  # Show the signal layers faintly and hide the rest
  show_signal_layers "#2c2c40" false

  # Give the pin layers a low opacity. Their wires then stay faint, while the overlapping pin markers on the edges add
  # up to a bright band.
  set pin_colors [dict create $north_pin_layer "#ffa040" $south_pin_layer "#ffa040" $west_pin_layer "#b0b0ff"]
  dict for {layer color} $pin_colors {
    gui::set_display_controls "Layers/$layer" color ${color}30
  }

  # Leave room for the pin markers, a line of text above and two below, and the key to the east
  set marker 5.0
  set key_pixels 130
  set micron [expr {($die_width + $marker) / ($::env(IMAGE_WIDTH) - $key_pixels)}]
  set line [expr {16 * $micron}]
  set text_size 10

  # Name the pin edges
  set south_xs [lmap pin [dict get $edges south] {lindex $pin 2}]
  set south_middle [expr {([tcl::mathfunc::min {*}$south_xs] + [tcl::mathfunc::max {*}$south_xs]) / 2}]
  gui::add_label 0 [expr {$die_height + $marker + $line / 2}] [dict get $edge_text north] "left center" \
    [dict get $pin_colors $north_pin_layer] $text_size
  gui::add_label $south_middle [expr {-$marker - $line / 2}] [dict get $edge_text south] center \
    [dict get $pin_colors $south_pin_layer] $text_size
  gui::add_label 0 [expr {-$marker - 1.5 * $line}] [dict get $edge_text west] "left center" \
    [dict get $pin_colors $west_pin_layer] $text_size

  # Fill the SRAMs in highlight group 0 and number each with its bank
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
      continue
    }
    regexp $sram_bank_pattern [string map {\\ ""} [$inst getName]] -> bank
    gui::highlight_inst [$inst getName] 0
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    gui::add_label $x $y $bank center white 12
  }
  set key_x [expr {$die_width + 8 * $micron}]
  set key_y [expr {$die_height - $line / 2}]
  gui::add_label $key_x $key_y "SRAM banks" "left center" "#30b040" $text_size

  # Highlight each bit-slice group and key it in the viewer's colour for its highlight group
  set key_y [expr {$key_y - $line}]
  gui::add_label $key_x $key_y "bit slices" "left center" white $text_size
  set highlight 1
  foreach {group anchor values patterns} $slice_groups color {yellow cyan magenta red} {
    foreach inst [dict get $registers $group] {
      gui::highlight_inst [$inst getName] $highlight
    }
    set key_y [expr {$key_y - $line}]
    gui::add_label $key_x $key_y "[llength [dict get $registers $group]] $group" "left center" $color $text_size
    incr highlight
  }

  # The spare clusters and the REVISION tie pairs, in the viewer's blue and dark magenta highlight groups
  set spares {}
  set ties {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string match ${spare_prefix}_* $name]} {
      lappend spares $inst
    } elseif {[regexp $revision_tie_pattern $name]} {
      lappend ties $inst
    }
  }
  foreach {members text group color} [list $spares "[llength $spares] spare cells" 7 "#6080ff" \
      $ties "[llength $ties] REVISION ties" 6 "#c040c0"] {
    foreach inst $members {
      gui::highlight_inst [$inst getName] $group
    }
    set key_y [expr {$key_y - $line}]
    gui::add_label $key_x $key_y $text "left center" $color $text_size
  }

  set area [list -$marker [expr {-$marker - 2 * $line}] [expr {$die_width + $key_pixels * $micron}] \
    [expr {$die_height + $marker + $line}]]
  save_image -width $::env(IMAGE_WIDTH) -area $area $::env(IMAGE_PNG)
  puts "wrote $::env(IMAGE_PNG)"
} false
