source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/eco_common.tcl

# a metal and placement eco on the finished eco stage: the input port buffers that flow/eco.tcl now places, for a
# build whose eco ran before that step. legalization and routing follow in flow/eco_place.tcl and flow/eco_route.tcl
load_eco_corners eco
set reports $out/reports
if {![design_is_routed]} {
  utl::error FLW 46 "eco.odb is not routed"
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

set changes [buffer_bare_inputs $::env(ECO_PORT_BUFFER)]
set channel [open $reports/eco_inputs.txt w]
puts $channel "[llength $changes] input ports buffered"
foreach line $changes {
  puts $channel $line
}
close $channel
puts [exec cat $reports/eco_inputs.txt]
write_db $out/eco_inputs.odb

file delete $out/eco_setup_tight.txt
set channel [open $out/eco_before.tcl w]
puts $channel "set cells_before [list $cells_before]"
puts $channel "set nets_before [list $nets_before]"
close $channel
