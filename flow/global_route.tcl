source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/clock.tcl

# repair needs both corners; a stage that repairs nothing judges setup and its gate on the slow corner alone, since
# with both loaded lite_clk took the fast corner's latency up to the divider (flow/load.tcl)
set repair [expr {![info exists ::env(ROUTE_REPAIR)] || $::env(ROUTE_REPAIR)}]
load_stage_corners cts [expr {$repair ? {slow fast} : {slow}}]
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(PLACE_MODE)
set_dont_use $::env(DONT_USE_CELLS)
set reports $out/reports

# global route; an overflow stops the stage here
set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
pin_access
global_route -congestion_report_file $reports/route_congestion.rpt -verbose

# repair on the routed wires, unless ROUTE_REPAIR is 0
if {$repair} {
  estimate_parasitics -global_routing
  repair_design
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt

  estimate_parasitics -global_routing
  report_worst_slack -max
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_last_gasp
  unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -skip_last_gasp
  set_dont_use $::env(DONT_USE_CELLS)
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/route_congestion_timing.rpt
  check_placement -verbose
}

# antennas by the technology's rules
if {[check_antennas -report_file $reports/route_global_antennas.txt]} {
  repair_antennas -iterations 3
  check_antennas -report_file $reports/route_global_antennas.txt
}

estimate_parasitics -global_routing
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 \
  > $reports/route_global_setup.txt
set summary [open $reports/route_global_summary.txt w]
puts $summary "wns [format %.1f $wns] ps"
puts $summary "tns [format %.1f $tns] ps"
if {$repair} {
  report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/route_global_hold.txt
  puts $summary "hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
}
close $summary
puts [exec cat $reports/route_global_summary.txt]

# detailed routing starts only with setup nearly met, unless make was given ROUTE_SETUP_WAIVED=1 for a pass that
# must reach gds as it is
if {$wns < -$::env(ROUTE_SETUP_LIMIT_PS)} {
  set message "setup [format %.1f $wns] ps after global route, beyond the $::env(ROUTE_SETUP_LIMIT_PS) ps allowed before detailed routing"
  if {[info exists ::env(ROUTE_SETUP_WAIVED)] && $::env(ROUTE_SETUP_WAIVED) eq "1"} {
    utl::warn FLW 33 "$message; waived by ROUTE_SETUP_WAIVED"
    set summary [open $reports/route_global_summary.txt a]
    puts $summary "setup limit of $::env(ROUTE_SETUP_LIMIT_PS) ps waived"
    close $summary
  } else {
    write_db $out/route_global_failed.odb
    utl::error FLW 30 $message
  }
}

write_db $out/route_global.odb
