# eco hold repair in the corners and the mode of one session: ECO_HOLD_CORNERS (slow, typical, fast, or slow with
# one of the others), ECO_HOLD_MODE (func, lite or shift), from $ECO_HOLD_IN.odb to $ECO_HOLD_OUT.odb
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/eco_common.tcl

set corners [split $::env(ECO_HOLD_CORNERS) +]
set session_mode $::env(ECO_HOLD_MODE)
set name eco_hold_[join $corners _]_$session_mode
set reports $out/reports

# the slow corner beside a fast one keeps the repair off paths whose setup it would break: a fast corner alone put
# three hold buffers into a staging RAM's input path, 400 ps at the slow corner
suppress_message STA 1212
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  read_libraries [lindex $corners 0]
}
read_db $out/$::env(ECO_HOLD_IN).odb
source $::env(SET_RC)
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
# the routed database's extracted wires, with a placement estimate for each net that changed since (flow/eco_common.tcl).
# every net on an estimate put the clock tree on Steiner trees too, and shift-mode hold at the fast corner then failed
# at 520 endpoints where sign-off finds 55. they are in place before the constraints, whose port budgets count from
# the register nearest the clock's mean arrival when they are read, as in sign-off: read with no wires (a mean of
# 192 ps against 421 ps with them, slow corner, shift mode, the third build's routed database) they chose another
# register, and the shift-mode hold of s_axil_awvalid read +9.4 ps here where sign-off found -109.4 ps
suppress_message STA 1650
suppress_message STA 1651
suppress_message STA 1652
suppress_message STA 1653
source $out/eco_before.tcl
set spef_corners [expr {[llength $corners] > 1 ? $corners : {}}]
set estimated [estimate_changed_nets $nets_before $cells_before $out/eco_route.spef $spef_corners]
set ::clock_tree_built 1
# the constraints set a variable of their own named mode
read_constraints [expr {$session_mode eq "lite" ? "func" : $session_mode}]

# with several corners loaded the divided clock takes the slow latency up to its divider at the fast corner too, so
# its hold is repaired in sessions of one corner (mode lite), where it is the only clock whose hold is repaired
# (a level without the divider, the slice, has no lite_clk and no lite sessions)
if {$session_mode eq "func" && [llength $corners] > 1 && [llength [get_clocks -quiet lite_clk]]} {
  set_false_path -hold -from [get_clocks lite_clk]
  set_false_path -hold -to [get_clocks lite_clk]
}
if {$session_mode eq "lite"} {
  if {![llength [get_clocks -quiet lite_clk]]} {
    utl::error FLW 44 "a lite session on a level without lite_clk"
  }
  set_false_path -hold -from [get_clocks clk] -to [get_clocks clk]
}

# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so in shift mode every gated
# register, the AXI4-Lite ones behind the divider's gate too, would be untimed here while sign-off times them. the
# scan enable is held at 1 on the scan flops' own select pins instead, and the clock gates' test enables are left
# free, so that the scan paths are timed as in sign-off and the clock reaches every register
if {$session_mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_selects [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "lib_pin_name == SE"]
  set_case_analysis 1 $scan_selects
  puts "eco hold: scan enable held at 1 on [llength $scan_selects] scan flops"

  # a session in shift mode has no functional setup in view: one put a 180 ps hold buffer on each collar
  # observation input from m_axi_rdata and broke functional setup there by 41 ps. endpoints that the functional
  # session found tight at the slow corner keep their shift-mode hold misses instead
  if {[file exists $out/eco_setup_tight.txt]} {
    set channel [open $out/eco_setup_tight.txt]
    set tight [get_pins [split [string trim [read $channel]] "\n"]]
    close $channel
    if {[llength $tight]} {
      set_false_path -hold -to $tight
    }
    puts "eco hold: [llength $tight] endpoints tight in functional setup left out"
  }
}


# a load set after the parasitics is timed wrongly until they are read again
estimate_changed_nets $nets_before $cells_before $out/eco_route.spef $spef_corners
puts "eco hold: $estimated nets estimated, the others on their extracted wires"

proc hold_line {when} {
  return "$when: hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps,\
    [sta::endpoint_violation_count min] endpoints failing, setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
}
set before [hold_line before]
report_checks -path_delay min -group_path_count 10 -fields {slew cap input_pins} -digits 1 > $reports/${name}_before.txt

set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
set block [ord::get_db_block]
set cells [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -setup_margin $::env(ECO_SETUP_MARGIN_PS)
set added [expr {[llength [$block getInsts]] - $cells}]

set channel [open $reports/${name}.txt w]
puts $channel "[join $corners { and }] [expr {[llength $corners] > 1 ? "corners" : "corner"}], $session_mode mode, extracted wires and $estimated changed nets on placement estimates"
puts $channel $before
puts $channel [hold_line after]
puts $channel "$added cells added"
close $channel
puts [exec cat $reports/${name}.txt]
report_checks -path_delay min -group_path_count 10 -fields {slew cap input_pins} -digits 1 > $reports/${name}_after.txt

# endpoints with little functional setup slack at the slow corner, for the sessions in shift mode
if {$session_mode eq "func" && "slow" in $corners} {
  set channel [open $out/eco_setup_tight.txt w]
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $::env(ECO_SHIFT_SETUP_GUARD_PS)} {
      puts $channel [get_full_name $pin]
    }
  }
  close $channel
}

write_db $out/$::env(ECO_HOLD_OUT).odb
