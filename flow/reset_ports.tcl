# Reset paths to the port handshakes
source [file join [file dirname [info script]] lib.tcl]

load_stage $::env(CHECK_STAGE)

# Count every path, timed or not, from each reset port to each handshake output
set sources [split $::env(CHECK_FROM) " "]
set targets [split $::env(CHECK_TO) " "]
set found 0
foreach source $sources {
  foreach target $targets {
    set paths [find_timing_paths -from [get_ports $source] -to [get_ports $target] -unconstrained -path_delay max]
    set count [llength $paths]
    puts [format "%-12s to %-14s %d paths" $source $target $count]
    incr found $count
  }
}

# Fail on any path, because a reset must reach a handshake only through the handshake's register
if {$found > 0} {
  puts "FAIL $found paths from a reset port to a handshake output"
  exit 1
}
puts "no path from a reset port to a handshake output"
