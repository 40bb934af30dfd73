source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl

read_db $out/floorplan_macros.odb

# taps and end caps; rows stop at the macro halos
set halo $::env(MACRO_HALO)
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

# power grid
source $::env(FLOW_DIR)/pdn_$level.tcl
global_connect
pdngen

check_macros
check_supplies

write_db $out/floorplan.odb
