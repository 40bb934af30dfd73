source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/clock.tcl

# hold in the flow mode, so that shift paths are repaired too
load_stage_corners cts_setup
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints flow
estimate_parasitics -placement
set reports $out/reports

# one delay cell on each ram input short of hold, then repair of the rest; the delay cells are barred elsewhere
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
ram_delay_cells $::env(RAM_DELAY_CELL) $::env(RAM_DELAY_PS) [ram_setup_slack] $reports/cts_ram_delay.txt
detailed_placement
estimate_parasitics -placement
# the repair leaves paths within HOLD_SETUP_MARGIN_PS of setup alone: on the top of commit 5a98c81 it put a 127 ps
# delay cell on a link pin register's output, shared by a short path and the dispatch window logic, which then missed
# setup by 109 ps at the global route; such misses go to the global route's and the ECO's repairs on routed wires
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin $::env(HOLD_SETUP_MARGIN_PS) -skip_last_gasp
set_dont_use $::env(DONT_USE_CELLS)

repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_macros
check_supplies

# reports
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 \
  > $reports/cts_setup.txt
report_checks -path_delay min -corner fast -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 \
  > $reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
set summary [open $reports/cts_summary.txt w]
puts $summary "wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
puts $summary "tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
puts $summary "hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
foreach corner {slow fast} {
  lassign [clock_figures $corner] count lowest highest skew
  puts $summary "clock $corner: $count sinks, insertion [format %.1f $lowest] to [format %.1f $highest] ps, skew [format %.1f $skew] ps"
  lassign [block_clock_figures $corner] pins pin_lowest pin_highest flop_lowest flop_highest
  if {$pins} {
    set lowest [expr {min($lowest, $flop_lowest)}]
    set highest [expr {max($highest, $flop_highest)}]
    puts $summary "clock $corner: $pins block clock pins at [format %.1f $pin_lowest] to [format %.1f $pin_highest] ps,\
      their flops at [format %.1f $flop_lowest] to [format %.1f $flop_highest] ps by the views; both levels\
      [format %.1f $lowest] to [format %.1f $highest] ps, skew [format %.1f [expr {$highest - $lowest}]] ps"
  }
}
utl::teeStringBegin
report_design_area
puts $summary [string trim [utl::teeStringEnd]]
close $summary
puts [exec cat $reports/cts_summary.txt]

write_db $out/cts.odb
