source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/eco_common.tcl

# the route stage's database for the first round, the eco's own for a later one (flow/eco_round.sh)
set base [expr {[info exists ::env(ECO_BASE)] ? $::env(ECO_BASE) : "route"}]
load_eco_corners $base
set reports $out/reports
if {![design_is_routed]} {
  utl::error FLW 40 "$base.odb is not routed"
}

# extracted timing of the routed database
define_process_corner -ext_model_index 0 X
extract_wires $out/eco_route.spef
set ::clock_tree_built 1
read_constraints func

# a load set after the parasitics is timed wrongly until they are read again
foreach corner {slow typical fast} {
  read_spef -corner $corner $out/eco_route.spef
}
summary eco_before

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

# the resizer keeps the extracted parasitics of the nets that it leaves alone. on a routed database the global router
# skips every net that has wires and the guides do not join every net's pins (RSZ-0074), so the nets that the repairs
# change are estimated from Steiner trees with the kit's wire values, not from a global route; repair_timing sets its
# own source on a routed database and re-estimates only what it changes
est::set_parasitics_src placement
set_dont_use $::env(DONT_USE_CELLS)

# a buffer at each output port that meets a register or a gate (flow/eco_common.tcl); a later round finds them in place.
# their nets keep the extracted wires until the changed nets are estimated below: estimating here, before
# repair_design, stops it with EST-0104 (inconsistent parasitics state)
set port_changes [buffer_bare_ports $::env(ECO_PORT_BUFFER)]
set input_changes [buffer_bare_inputs $::env(ECO_PORT_BUFFER)]
set channel [open $reports/eco_ports.txt w]
puts $channel "[llength $port_changes] output ports buffered"
foreach line $port_changes {
  puts $channel $line
}
puts $channel "[llength $input_changes] input ports buffered"
foreach line $input_changes {
  puts $channel $line
}
close $channel
puts [exec cat $reports/eco_ports.txt]

# slow clock pins: a driver whose own edge is slow grows one size at a time while that helps, and one whose pins are
# slow at the end of a long wire moves to the middle of its registers; the tree keeps its buffers and their order
proc larger_cell {master} {
  if {![regexp {^(.*)_ASAP7_75t_(\w+)$} $master -> size flavour]} {
    return ""
  }
  foreach ladder [list $::env(ECO_CLOCK_BUFFERS) $::env(ECO_CLOCK_GATES)] {
    set index [lsearch -exact $ladder $size]
    if {$index >= 0 && $index + 1 < [llength $ladder]} {
      return [lindex $ladder [expr {$index + 1}]]_ASAP7_75t_$flavour
    }
  }
  return ""
}

proc load_slew {cell} {
  set worst 0.0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set worst [expr {max($worst, [pin_slew $load typical])}]
    }
  }
  return $worst
}

# the middle of the pins that a cell's output drives, leaving out loads that drive nothing themselves
proc load_centre {inst} {
  set xs {}
  set ys {}
  foreach pin [$inst getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
    foreach load [[$pin getNet] getITerms] {
      if {$load eq $pin} continue
      set driving 0
      foreach other [[$load getInst] getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set driving 1
        }
      }
      if {!$driving && ![[[$load getInst] getMaster] isSequential]} continue
      lassign [$load getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [expr {([lindex $xs 0] + [lindex $xs end]) / 2}] [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]]
}

set drivers {}
foreach item [slow_clock_pins typical $::env(ECO_CLOCK_SLEW_PS)] {
  set driver [driver_of [lindex $item 0]]
  if {[llength $driver]} {
    set cell [get_cells -of_objects $driver]
    dict set drivers [get_full_name $cell] $cell
  }
}
set clock_changes {}
set still_slow {}
dict for {name cell} $drivers {
  set master [get_property $cell ref_name]
  set current $master
  set worst [load_slew $cell]
  while {$worst > $::env(ECO_CLOCK_SLEW_PS)} {
    set next [larger_cell $current]
    if {$next eq ""} break
    replace_cell $cell $next
    set slew [load_slew $cell]
    if {$slew > $worst - 2.0} {
      replace_cell $cell $current
      break
    }
    set current $next
    set worst $slew
  }
  if {$current ne $master} {
    lappend clock_changes "$name $master to $current, [format %.1f $worst] ps"
  }
  if {$worst > $::env(ECO_CLOCK_SLEW_PS)} {
    set inst [sta::sta_to_db_inst $cell]
    lassign [load_centre $inst] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    lappend clock_changes "$name ($current) moved to [format %.2f [$block dbuToMicrons $x]] [format %.2f [$block dbuToMicrons $y]] um,\
      [format %.1f $worst] ps before"
    lappend still_slow $inst
  }
}
# a move left six register pins of the slice of commit c6b1b5f at 66.0 ps through both rounds, so a leaf that the
# steps above leave over the limit is split in two as well
set clock_changes [concat $clock_changes [split_clock_leaves $still_slow eco_clock_split]]
set channel [open $reports/eco_clock.txt w]
puts $channel "[llength $clock_changes] clock drivers changed"
foreach line $clock_changes {
  puts $channel $line
}
close $channel
puts [exec cat $reports/eco_clock.txt]

# electrical limits, then setup by sizing and swaps. no buffer is removed: the port buffers would go first, and in
# a trial the removals left setup 20 ps worse. the pass with buffers is left out: on the second pass it reached
# -11.8 ps at its 14th move and ended at -73.7 ps, against -15.3 ps by sizing alone
repair_design

# slow signal pins on the extracted wires. repair_design looks at a net on placement estimates, and on the slice's
# third pass it found 5 slew violations where the extracted wires gave 51 (most of them the far loads of long nets):
# the driver of each pin over the limit grows within its cell's equivalents, one size at a time by area, while the
# worst slew at its loads at the slow corner falls, on the same extracted wires. a driver that may not be swapped
# (the scan flops, the dont_use sizes) is left as it is
# loads still slow after that lie at the end of long wires: a buffer halfway to them splits the wire
# (flow/eco_common.tcl). on the slice's third pass these steps left no slew or capacitance violator of the 52 on the
# extracted wires and the changed nets' estimates, where repair_design alone left 51; once every net was routed again
# 17 loads that had been under 320 ps were over it, by up to 10.6 ps, so the steps aim at ECO_SLEW_LIMIT_PS
set_max_transition $::env(ECO_SLEW_LIMIT_PS) [current_design]
set slew_changes [grow_slow_drivers $reports/eco_slew_before.txt]
set cap_changes [grow_loaded_drivers $reports/eco_capacitance_before.txt]
set split_changes [split_slow_nets $reports/eco_slew_split.txt $::env(ECO_SLEW_BUFFER)]
set estimated [estimate_changed_nets $nets_before $cells_before $out/eco_route.spef]
est::set_parasitics_src placement
set channel [open $reports/eco_slew.txt w]
puts $channel "[llength $slew_changes] signal drivers grown on the extracted wires"
foreach line $slew_changes {
  puts $channel $line
}
puts $channel "[llength $cap_changes] drivers grown for capacitance"
foreach line $cap_changes {
  puts $channel $line
}
puts $channel "[llength $split_changes] nets split by a buffer"
foreach line $split_changes {
  puts $channel $line
}
puts $channel "$estimated changed nets on placement estimates"
close $channel
puts [exec cat $reports/eco_slew.txt]

# port registers whose clock comes early against the clock's mean get delay cells in front of their clock pins
# (flow/eco_common.tcl), on the levels that ECO_PORT_CLOCK_LEVELS names; sign-off holds every register on a port path
# within 50 ps of the mean, and the top's third build had its registers of m_axi_rdata 160 ps ahead of it. a probe on
# that build's repaired database brought 297 registers more than 30 ps early to none with 104 delay cells
if {[info exists ::env(ECO_PORT_CLOCK_LEVELS)] && $level in $::env(ECO_PORT_CLOCK_LEVELS)} {
  delay_early_port_registers clk $::env(ECO_PORT_CLOCK_CELL) $::env(ECO_PORT_CLOCK_EARLY_PS) 8 $reports/eco_port_clocks.txt
  puts [exec cat $reports/eco_port_clocks.txt]
}

# a later round that finds setup met leaves it to the hold sessions: in such a round the setup repair's first
# threshold-voltage swap ended OpenROAD on signal 11 (GlobalRouter::addDirtyNet from dbInst::swapMaster) on two
# rebuilds of the slice, the second time at +5.7 ps before the repair. a third round of the slice that found setup
# missed (-2.9 ps) ended the same way, at a threshold swap and, with those skipped, at a size move, so what the last
# round leaves goes to the threshold step after the rounds (flow/eco_vt.tcl)
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {[info exists ::env(ECO_ROUND)] && $::env(ECO_ROUND) > 1 && $setup_before >= 0} {
  puts "eco: setup met at [format %.1f $setup_before] ps in round $::env(ECO_ROUND), no setup repair"
} else {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -skip_buffering -skip_gate_cloning -skip_last_gasp \
    -skip_buffer_removal
}

# hold is repaired afterwards one corner and one mode a session (flow/eco_hold.tcl): with three corners here the
# divided clock takes the slow latency up to its divider at the fast corner too, and the port budgets count from a
# register chosen near the mean of all three corners at once, where sign-off chooses it for one corner
write_db $out/eco_repaired.odb

# the routed database's cells and nets, for the stage that legalizes and routes what the repairs changed; the hold
# sessions write their list of tight endpoints afresh
file delete $out/eco_setup_tight.txt
set channel [open $out/eco_before.tcl w]
puts $channel "set cells_before [list $cells_before]"
puts $channel "set nets_before [list $nets_before]"
close $channel
