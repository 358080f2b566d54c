# Output port slack by bit group at one corner
source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] one_corner.tcl]

load_one_corner $::env(PORT_CORNER) $::env(PORT_DB) [file rootname $::env(PORT_OUT)].spef

# Worst setup and hold slack to each group of output ports, given as a name and the ports' own names or a bus and
# its range of bits
set file [open $::env(PORT_OUT) w]
puts $file "group\tports\tsetup_ps\thold_ps"
foreach {group members} $::env(PORT_GROUPS) {
  set names {}
  if {[llength $members] == 3 && [string is integer [lindex $members 1]] && [string is integer [lindex $members 2]]} {
    lassign $members bus first last
    for {set bit $first} {$bit <= $last} {incr bit} {
      lappend names "$bus\[$bit\]"
    }
  } else {
    set names $members
  }
  set ports [get_ports $names]
  if {[llength $ports] != [llength $names]} {
    error "group $group names [llength $names] ports, of which [llength $ports] exist"
  }
  set slacks {}
  foreach delay {max min} {
    # A group of constant ports has no path
    set paths [find_timing_paths -to $ports -path_delay $delay -sort_by_slack -group_path_count 1]
    lappend slacks [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
  }
  puts $file [join [concat $group [llength $ports] $slacks] "\t"]
  puts [format "%-16s %3d ports  setup %7s ps  hold %7s ps" $group [llength $ports] {*}$slacks]
}
close $file
