source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl

read_libraries slow
read_db $out/route_global.odb
set reports $out/reports
if {![grt::have_routes]} {
  utl::error FLW 34 "route_global.odb holds no global routes"
}

# the layers of the global route, as the database keeps them
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set route_arguments [list -output_drc $reports/route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1]
detailed_route {*}$route_arguments

# antennas after the real wires, one more round if the checker finds any
if {[check_antennas -report_file $reports/route_antennas.txt]} {
  repair_antennas -iterations 3
  detailed_route {*}$route_arguments
  check_antennas -report_file $reports/route_antennas.txt
}

set violations [drt::detailed_route_num_drvs]
puts "route: $violations violations left"
if {$violations > 0} {
  write_db $out/route_failed.odb
  utl::error FLW 31 "$violations routing violations left, see $reports/route_drc.rpt"
}
if {![design_is_routed]} {
  write_db $out/route_failed.odb
  utl::error FLW 32 "unrouted nets left"
}

write_db $out/route.odb
