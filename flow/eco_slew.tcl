source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/eco_common.tcl

# a metal and placement eco on the finished eco stage for the slew that a route of every net leaves: clock leaves
# whose register pins stay over the clock slew at the typical corner are split in two, and long signal nets whose far
# loads are over ECO_SLEW_LIMIT_PS at any corner get a buffer. legalization and routing follow in flow/eco_place.tcl
# and flow/eco_route.tcl, as for the input port buffers (flow/eco_inputs.tcl)
load_eco_corners eco
set reports $out/reports
if {![design_is_routed]} {
  utl::error FLW 48 "eco.odb is not routed"
}
foreach corner {slow typical fast} {
  read_spef -corner $corner $out/eco_slew.spef
}
set ::clock_tree_built 1
read_constraints func
foreach corner {slow typical fast} {
  read_spef -corner $corner $out/eco_slew.spef
}

set block [ord::get_db_block]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# clock leaves over the clock slew at the typical corner
set drivers {}
foreach item [slow_clock_pins typical $::env(ECO_CLOCK_SLEW_PS)] {
  foreach driver [driver_of [lindex $item 0]] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    dict set drivers [$inst getName] $inst
  }
}
set clock_changes [split_clock_leaves [dict values $drivers] eco_clock_split]

# signal loads over the eco's slew aim at any corner
set_max_transition $::env(ECO_SLEW_LIMIT_PS) [current_design]
report_check_types -max_slew -violators > $reports/eco_slew_stage_before.txt
set slew_changes [grow_slow_drivers $reports/eco_slew_stage_grow.txt]
set split_changes [split_slow_nets $reports/eco_slew_stage_split.txt $::env(ECO_SLEW_BUFFER)]
set estimated [estimate_changed_nets $nets_before $cells_before $out/eco_slew.spef]
est::set_parasitics_src placement
report_check_types -max_slew -violators > $reports/eco_slew_stage_after.txt
set clock_after [slow_clock_pins typical $::env(ECO_CLOCK_SLEW_PS)]

set channel [open $reports/eco_slew_stage.txt w]
puts $channel "[llength $clock_changes] clock leaves split"
foreach line $clock_changes {
  puts $channel $line
}
puts $channel "[llength $slew_changes] signal drivers grown"
foreach line $slew_changes {
  puts $channel $line
}
puts $channel "[llength $split_changes] nets split by a buffer"
foreach line $split_changes {
  puts $channel $line
}
puts $channel "$estimated changed nets on placement estimates"
puts $channel "clock pins over $::env(ECO_CLOCK_SLEW_PS) ps at typical after, on those estimates: [llength $clock_after]"
close $channel
puts [exec cat $reports/eco_slew_stage.txt]
write_db $out/eco_split.odb

set channel [open $out/eco_before.tcl w]
puts $channel "set cells_before [list $cells_before]"
puts $channel "set nets_before [list $nets_before]"
close $channel
