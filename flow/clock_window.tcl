# Clock arrival of named registers against the mean at one corner
source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] one_corner.tcl]

set corner $::env(WINDOW_CORNER)
load_one_corner $corner $::env(WINDOW_DB) [file rootname $::env(WINDOW_OUT)].spef

# Take the registers' arrivals and their mean as the constraints take them for the port budgets
set found [::clock_arrival::sinks core_clk]
if {[dict size $found] != 1} {
  error "expected the arrivals of one corner, found [dict keys $found]"
}
set arrivals [lindex [dict values $found] 0]
set mean [::clock_arrival::mean $arrivals]
puts [format "%d registers of core_clk at %s, mean arrival %.1f ps" [dict size $arrivals] $corner $mean]

# Write each named register's arrival and its distance from the mean
set file [open $::env(WINDOW_OUT) w]
puts $file "register\tarrival_ps\tfrom_mean_ps"
foreach pattern $::env(WINDOW_REGISTERS) {
  set matched 0
  dict for {pin time} $arrivals {
    set name [get_full_name $pin]
    if {[string match $pattern $name]} {
      puts $file [format "%s\t%.1f\t%+.1f" $name $time [expr {$time - $mean}]]
      puts [format "%-48s %7.1f ps, %+6.1f ps from the mean" $name $time [expr {$time - $mean}]]
      incr matched
    }
  }
  if {$matched == 0} {
    error "no register matches $pattern"
  }
}
close $file
