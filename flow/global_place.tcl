source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl

load_stage floorplan
read_constraints $::env(PLACE_MODE)
set_dont_use $::env(DONT_USE_CELLS)

# ties near their loads
foreach tie [list $::env(TIE_LOW) $::env(TIE_HIGH)] {
  lassign $tie cell pin
  repair_tie_fanout -separation 1 [get_lib_pins */$cell/$pin]
}

global_placement -density $::env(PLACE_DENSITY) -timing_driven -pad_left 1 -pad_right 1

write_db $out/place_global.odb
