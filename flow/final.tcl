source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl

read_libraries slow
read_db $out/$::env(ROUTED).odb

# fill every free site, then supplies for the new cells; the filler keeps each threshold's implant apart, so every
# flavour of the fill cells is offered
set fillers {}
foreach cell $::env(FILL_CELLS) {
  regsub {_(L|R|SL)$} $cell {} base
  foreach flavour {L R SL} {
    lappend fillers ${base}_$flavour
  }
}
filler_placement [lsort -unique $fillers]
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
