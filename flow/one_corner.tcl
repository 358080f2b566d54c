# One corner of a routed database

# Load one corner alone, with the clock tree propagated, and time on the wires extracted into the given SPEF
proc load_one_corner {corner database spef} {
  foreach lib [concat [set ::${corner}_libs] $::macro_libs] {
    read_liberty $lib
  }
  set ::clock_tree_built 1
  read_db $database
  read_sdc $::env(FLOW_SDC)
  extract_for_timing $spef
}
