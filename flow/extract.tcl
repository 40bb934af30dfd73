source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/eco_common.tcl

# extracted wires of a stage's database into a file of their own, in a session that writes no database: extraction
# drops the detailed router's patches from the database in memory
load_eco_corners $::env(EXTRACT_STAGE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/$::env(EXTRACT_SPEF)
