# Power grid
source [file join [file dirname [info script]] lib.tcl]

load_stage 2_1_floorplan

# Connect every supply pin to its net
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the standard-cell grid with rails on M1 and M2 and supply pins on M9
log_step "core grid"
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $grid_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $grid_rail_width -followpins
foreach {layer width pitch offset} $grid_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
}

# Connect each layer to the next one up
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
set previous M5
foreach {layer width pitch offset} [lrange $grid_straps 4 end] {
  if {[dict exists $grid_cut_pitch $previous]} {
    add_pdn_connect -grid core -layers [list $previous $layer] -cut_pitch [dict get $grid_cut_pitch $previous]
  } else {
    add_pdn_connect -grid core -layers [list $previous $layer]
  }
  set previous $layer
}

# Cross each SRAM with M5 straps to reach its M4 supply pins
log_step "sram grid"
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
  -halo [lrepeat 4 $macro_halo]
foreach {layer width pitch offset} $sram_straps {
  add_pdn_stripe -grid sram -layer $layer -width $width -pitch $pitch -offset $offset
}
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

save_stage 2_2_pdn
