source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl

load_stage place_stitched
set_dont_use $::env(DONT_USE_CELLS)

# electrical repair without case analysis, so that scan_en gets its tree too
read_constraints flow
estimate_parasitics -placement
check_constrained
repair_design
detailed_placement

# setup on the legal placement, in the functional mode
read_constraints $::env(PLACE_MODE)
estimate_parasitics -placement
check_constrained
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)

# timing repair can leave long wires behind, so slew and capacitance once more
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

check_macros
check_supplies

# reports
estimate_parasitics -placement
set reports $out/reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 \
  > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set summary [open $reports/place_summary.txt w]
puts $summary "wns [format %.1f [sta::time_sta_ui $wns]] ps"
puts $summary "tns [format %.1f [sta::time_sta_ui $tns]] ps"
utl::teeStringBegin
report_design_area
puts $summary [string trim [utl::teeStringEnd]]
close $summary
report_worst_slack -max
report_tns

write_db $out/place.odb
