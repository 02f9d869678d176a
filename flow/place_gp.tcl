source flow/spc_setup.tcl
source flow/lib.tcl
open_stage 2_floorplan
set_dont_use $repair_dont_use

# SYNTHESIS BUFFERS
# ABC's fanout buffers are removed here and rebuilt from placement.
remove_buffers

# PINS
# A first placement without the pins gives the pin placer the cells'
# positions, so each pin lands on its edge segment next to its logic. A grade
# that is a drop-in for the release (pin_reference) takes the release's pins
# as they are instead.
if {[info exists pin_reference]} {
  copy_pins $pin_reference
} else {
  global_placement -skip_io -density $place_density
  place_pins -hor_layers M4 -ver_layers M5
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density
source flow/spares.tcl
estimate_parasitics -placement
global_connect

save_stage 3_place_gp
report_stage 3_place_gp
