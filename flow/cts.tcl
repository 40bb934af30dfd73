source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/clock.tcl

load_stage_corners place
read_constraints flow
set_dont_use $::env(DONT_USE_CELLS)
set reports $out/reports

set detached [detach_ram_clocks]
size_clock_gates $::env(GATE_CELL)

# tree: lvt buffers, wires estimated on m5, where the tree is routed
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) -repair_clock_nets -apply_ndr none
detailed_placement

# rams on the register tree, a little ahead of the registers
hang_ram_clocks $detached $::env(RAM_CLOCK_EARLY_PS) $::env(RAM_CLOCK_REACH_UM) $reports/cts_ram_clocks.txt
detailed_placement
write_db $out/cts_tree.odb

# port budgets follow the tree from here on
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(PLACE_MODE)
estimate_parasitics -placement
report_clock_skew -setup
check_constrained
delay_late_gates $::env(GATE_DELAY_CELL) $::env(GATE_DELAY_STEP_PS) $::env(GATE_DELAY_MOST_PS) $reports/cts_gate_delays.txt
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_last_gasp
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $out/cts_setup.odb
