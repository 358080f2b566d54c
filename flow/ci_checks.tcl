# Flow checks for CI
source [file join [file dirname [info script]] lib.tcl]

set stage $::env(CHECK_STAGE)
set checks $::env(CHECKS)
foreach check $checks {
  if {$check ni {constraints macros supplies grid ir}} {
    error "unknown check $check"
  }
}
if {[llength $checks] == 0} {
  error "no checks named"
}
load_stage $stage
set failures 0

proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

if {"constraints" in $checks} {
  # Check for endpoints that no constraint times
  log_step "unconstrained endpoints"
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock
  set text [sta::redirect_string_end]
  puts $text
  if {[regexp -nocase {warning|unclocked|unconstrained} $text]} {
    fail "unconstrained endpoints or unclocked registers"
  } else {
    puts "every endpoint is constrained"
  }

  # Read the constraints again and catch any object that they name but do not find
  log_step "constraints that match nothing"
  sta::redirect_string_begin
  read_sdc $::env(FLOW_SDC)
  set text [sta::redirect_string_end]
  set unmatched 0
  foreach line [split $text "\n"] {
    if {[regexp {not found|does nothing|matches nothing|no objects} $line]} {
      puts $line
      incr unmatched
    }
  }
  if {$unmatched > 0} {
    fail "$unmatched constraint lines match nothing"
  } else {
    puts "every constraint matches"
  }
}

if {"macros" in $checks} {
  # Check that each macro is fixed, inside the core, on the grid and clear of the others
  log_step "macro placement"
  set core [[block] getCoreArea]
  set tech [[ord::get_db] getTech]
  set step [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set macros {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      fail "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $step != 0 || $y % $step != 0} {
      fail "$name is off the manufacturing grid"
    }
    foreach other $macros {
      set them [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
        fail "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $macros] == 0} {
    fail "no macros found"
  }
  puts "[llength $macros] macros checked"
}

if {"supplies" in $checks} {
  # Check that every supply pin is on its net
  log_step "supply pins"
  set open_pins 0
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        incr open_pins
        if {$open_pins <= 10} {
          puts "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
        }
      }
    }
  }
  if {$open_pins > 0} {
    fail "$open_pins supply pins off their nets"
  } else {
    puts "every supply pin is on its net"
  }
}

if {"grid" in $checks} {
  # Check that each grid reaches every pin of the cells in rows; run it on a stage whose placed cells are all legal
  log_step "grid"
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      fail "$net grid: $message"
    }
  }
}

if {"ir" in $checks} {
  # Estimate each rail's static drop on placement wires, fed over its top-layer pins, with every SRAM at the
  # specification's power and the rest from the libraries at default activity
  log_step "static IR drop"
  set file [open $::env(CHECK_LIMITS)]
  set limits [read $file]
  close $file
  if {![regexp -line "^macro_mw\\.$sram_master\\s*=\\s*(\\S+)" $limits -> macro_mw]
      || ![regexp -line {^ir_drop_pct\s*=\s*(\S+)} $limits -> drop_limit]} {
    error "$::env(CHECK_LIMITS) gives no macro_mw.$sram_master or ir_drop_pct"
  }
  estimate_parasitics -placement
  foreach {layer resistance} $grid_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
  set srams [instances_of $sram_master]
  foreach sram $srams {
    set_pdnsim_inst_power -inst [$sram getName] -power [expr {$macro_mw / 1000.0}]
  }
  puts "[llength $srams] $sram_master at $macro_mw mW each"
  foreach net {VDD VSS} {
    sta::redirect_string_begin
    analyze_power_grid -net $net -source_type FULL
    set text [sta::redirect_string_end]
    puts $text
    if {![regexp {Percentage drop\s*:\s*([0-9.]+)} $text -> drop]} {
      fail "$net: no drop reported"
    } elseif {$drop > $drop_limit} {
      fail "$net drops $drop%, over $drop_limit%"
    } else {
      puts "$net drops $drop% (limit $drop_limit%)"
    }
  }
}

log_step "result"
if {$failures > 0} {
  puts "$failures flow checks failed on $stage"
  exit 1
}
puts "flow checks passed on $stage"
