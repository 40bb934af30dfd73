source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/clock.tcl

load_stage_corners place slow
read_constraints flow
set_dont_use $::env(DONT_USE_CELLS)
set reports $out/reports

set detached [detach_ram_clocks]
set block_pins [detach_block_clocks]
size_clock_gates $::env(GATE_CELL)
remove_generated_clocks
if {[info exists ::env(CLOCK_GATE_REACH_UM)]} {
  move_gates_to_sinks $::env(CLOCK_GATE_REACH_UM) $reports/cts_gate_moves.txt
  detailed_placement
}

# tree: lvt buffers, wires estimated on m5, where the tree is routed
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) -repair_clock_nets -apply_ndr none
detailed_placement

# early leaves up to the register mean
if {[info exists ::env(LEAF_DELAY_BELOW_MEAN_PS)]} {
  delay_early_leaves $::env(GATE_DELAY_CELL) $::env(LEAF_DELAY_BELOW_MEAN_PS) $::env(GATE_DELAY_STEP_PS) \
    $::env(LEAF_DELAY_MOST_PS) $reports/cts_leaf_delays.txt
  detailed_placement
}

# lite_clk registers on the register mean
if {[info exists ::env(DIVIDER_GATE)]} {
  hang_divider_gate $::env(DIVIDER_GATE) $::env(DIVIDER_GATE_REACH_UM) $reports/cts_divider_gate.txt
  detailed_placement
}

# rams on the register tree, a little ahead of the registers
hang_ram_clocks $detached $::env(RAM_CLOCK_EARLY_PS) $::env(RAM_CLOCK_REACH_UM) $reports/cts_ram_clocks.txt
detailed_placement

# hardened blocks on a trunk of their own, timed against the register tree
if {[llength $block_pins]} {
  build_block_trunk $block_pins $::env(CTS_ROOT_BUFFER) $::env(CLOCK_TRUNK_STEP_UM) $::env(CLOCK_TRUNK_MATCH_PS) \
    $reports/cts_block_trunk.txt
  detailed_placement
}

# port registers on the register mean
if {[info exists ::env(PORT_CLOCK_TOLERANCE_PS)]} {
  hang_port_registers $::env(PORT_CLOCK_EXCLUDED) $::env(PORT_CLOCK_TOLERANCE_PS) $::env(PORT_CLOCK_REACH_UM) \
    $reports/cts_port_registers.txt
  detailed_placement
}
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
