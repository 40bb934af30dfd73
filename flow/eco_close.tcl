source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/clock.tcl
source $::env(FLOW_DIR)/eco_common.tcl

# a metal and placement eco on the finished eco stage, in two sessions on its extracted wires: func (port register
# clocks, slew, hold) and then shift (hold). the hold misses that the threshold step leaves and sign-off's port
# register and slew items are met here. legalization and routing follow in flow/eco_place.tcl and flow/eco_route.tcl
set mode $::env(ECO_CLOSE_MODE)
set name eco_close_$mode
set reports $out/reports
set spef $out/eco_close.spef
suppress_message STA 1212
suppress_message STA 1650
suppress_message STA 1651
suppress_message STA 1652
suppress_message STA 1653
load_eco_corners $::env(ECO_CLOSE_IN)
if {$mode eq "func" && ![design_is_routed]} {
  utl::error FLW 50 "$::env(ECO_CLOSE_IN).odb is not routed"
}
set block [ord::get_db_block]

# the func session starts from the routed database and keeps its cells and nets for legalization and routing
if {$mode eq "func"} {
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
  set channel [open $out/eco_before.tcl w]
  puts $channel "set cells_before [list $cells_before]"
  puts $channel "set nets_before [list $nets_before]"
  close $channel
} else {
  source $out/eco_before.tcl
}

# wires before the constraints, whose port budgets count from the register nearest the clock's mean when read
estimate_changed_nets $nets_before $cells_before $spef
set ::clock_tree_built 1
read_constraints $mode
set estimated [estimate_changed_nets $nets_before $cells_before $spef]
puts "eco close: $estimated nets on placement estimates"
# the nets changed below are estimated one at a time, the others keep their extracted wires
est::set_parasitics_src placement

# with three corners loaded the divided clock takes the slow latency up to its divider at the fast corner too, and its
# hold has no miss at sign-off, so only clk's hold is judged in func
if {$mode eq "func"} {
  set_false_path -hold -from [get_clocks lite_clk]
  set_false_path -hold -to [get_clocks lite_clk]
}

# scan enable on the scan flops' select pins, since a clock gate whose test enable is held at 1 passes no edge here
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "lib_pin_name == SE"]
}

proc timing_line {when} {
  return "$when: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps, [sta::endpoint_violation_count min] hold endpoints failing"
}
set lines [list [timing_line before]]
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]

if {$mode eq "func"} {
  # slew at the eco's aim
  set_max_transition $::env(ECO_CLOSE_SLEW_LIMIT_PS) [current_design]
  set pulled [pull_input_buffers $::env(ECO_CLOSE_SLEW_LIMIT_PS)]
  lappend lines "[llength $pulled] input buffers moved to their ports" {*}$pulled
  set grown [grow_slow_drivers $reports/eco_close_grow.txt]

  # a resized driver's nets are estimated again
  foreach change $grown {
    set inst [$block findInst [lindex $change 0]]
    if {$inst eq "NULL"} {
      utl::error FLW 51 "no grown cell [lindex $change 0]"
    }
    foreach pin [$inst getITerms] {
      if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] ni {POWER GROUND}} {
        est::estimate_parasitic_net [sta::find_net [[$pin getNet] getName]]
      }
    }
  }
  set split [split_slow_loads $reports/eco_close_split.txt $::env(ECO_SLEW_BUFFER)]
  report_check_types -max_slew -violators > $reports/eco_close_slew.txt
  lappend lines "[llength $grown] drivers grown and [llength $split] nets split for slew"
  lappend lines {*}$grown {*}$split

  # port registers late on the tree
  set groups [hang_late_port_registers $::env(ECO_CLOSE_PORT_BUFFER) $::env(ECO_CLOSE_PORT_REPEATER) \
    $::env(GATE_DELAY_CELL) $::env(ECO_CLOSE_PORT_LATE_PS) $::env(ECO_CLOSE_PORT_REACH_UM) $::env(ECO_CLOSE_PORT_STEP_UM) \
    $reports/eco_close_port_clocks.txt]
  lappend lines "$groups late port register groups on buffers of their own (reports/eco_close_port_clocks.txt)"
  lappend lines [timing_line "after the clocks and slew"]
}

# hold where it starts
set setup {}
if {$mode eq "shift"} {
  set channel [open $out/eco_close_setup.txt]
  foreach line [split [string trim [read $channel]] "\n"] {
    dict set setup {*}$line
  }
  close $channel
}
set channel [open $reports/${name}_hold.txt w]
close_hold $::env(ECO_CLOSE_HOLD_CELL) $::env(ECO_CLOSE_HOLD_MARGIN_PS) $::env(ECO_CLOSE_SCAN_HOLD_MARGIN_PS) \
  $::env(ECO_CLOSE_SETUP_GUARD_PS) 6 $setup $channel
close $channel
lappend lines [timing_line after]

# func setup at each pin that the shift session may delay
if {$mode eq "func"} {
  set channel [open $out/eco_close_setup.txt w]
  set pins [concat [all_registers -data_pins] [macro_input_pins]]
  foreach port [get_ports -filter "direction == input"] {
    lappend pins {*}[port_first_pin $port]
  }
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF"} {
      puts $channel "[list [get_full_name $pin]] $slack"
    }
  }
  close $channel
}

set channel [open $reports/$name.txt w]
puts $channel [join $lines "\n"]
close $channel
puts [exec cat $reports/$name.txt]
report_checks -path_delay min -group_path_count 20 -fields {slew cap input_pins} -digits 1 > $reports/${name}_after.txt
write_db $out/$::env(ECO_CLOSE_OUT).odb
