source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl

read_libraries slow
read_db $out/route.odb

# fill every free site, then supplies for the new cells
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_macros
check_supplies

write_db $out/final.odb
write_def $out/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match {TAPCELL*} [$master getName]] || [string match {FILLER*} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/final.v

# parasitics for the slice's timing views and the flat timing of both levels
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/final.spef
