# Output port slack by bit group at one corner
source [file join [file dirname [info script]] lib.tcl]

# Load one corner alone, with the clock tree propagated, and time on the extracted wires
set corner $::env(PORT_CORNER)
foreach lib [concat [set ${corner}_libs] $macro_libs] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_db $::env(PORT_DB)
read_sdc $::env(FLOW_SDC)
extract_for_timing [file rootname $::env(PORT_OUT)].spef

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
