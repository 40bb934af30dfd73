source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl

read_libraries slow
read_db $out/route_global.odb
set reports $out/reports

detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M1 \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

# antennas after the real wires, one more round if the checker finds any
if {[check_antennas -report_file $reports/route_antennas.txt]} {
  repair_antennas -iterations 3
  detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M1 \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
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
