source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/eco_common.tcl

load_eco_corners eco_placed
set reports $out/reports
set block [ord::get_db_block]
if {![grt::have_routes]} {
  utl::error FLW 43 "eco_placed.odb holds no global routes"
}

# the detailed router keeps no wire that it finds in the database: it routes every net again on top of them (822,344
# violations at 30% of its first pass on the top), so every signal net is routed afresh on its guides, which are the
# route stage's where the net did not change
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set route_arguments [list -output_drc $reports/eco_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1]
detailed_route {*}$route_arguments
if {[check_antennas -report_file $reports/eco_antennas.txt]} {
  repair_antennas -iterations 3
  detailed_route {*}$route_arguments
  check_antennas -report_file $reports/eco_antennas.txt
}
set violations [drt::detailed_route_num_drvs]
puts "eco: $violations routing violations left"
if {$violations > 0} {
  write_db $out/eco_failed.odb
  utl::error FLW 41 "$violations routing violations left, see $reports/eco_drc.rpt"
}
if {![design_is_routed]} {
  write_db $out/eco_failed.odb
  utl::error FLW 42 "unrouted nets left"
}

# written before the extraction, which drops the router's patches: databases written after it streamed with V1
# enclosure and M2, M3 corner spacing markers all over the ECO's routing
write_db $out/eco.odb

# extracted timing of the new wires
define_process_corner -ext_model_index 0 X
extract_wires $out/eco.spef
# the constraints after the wires, since their port budgets count from the register nearest the clock's mean arrival
# when they are read (flow/eco_hold.tcl); a load set after the parasitics is timed wrongly until they are read again
set ::clock_tree_built 1
read_constraints func
foreach corner {slow typical fast} {
  read_spef -corner $corner $out/eco.spef
}
summary eco_after
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 \
  > $reports/eco_setup.txt
report_checks -path_delay min -corner fast -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 \
  > $reports/eco_hold.txt
