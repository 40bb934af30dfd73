# clock arrival at every register of a level's stage database at the slow corner, split by branch: registers whose
# clock comes through buffers alone from the clock port (ungated) and registers behind a clock gate (gated), with
# each gate's own arrival. run with a level's settings, for example
#   make run-nikau_rmc CMD="openroad -no_splash -threads 1 -exit scripts/clock_arrivals.tcl" \
#     ARRIVALS_STAGE=cts_tree ARRIVALS_OUT=build/nikau_rmc/reports/clock_arrivals
# ARRIVALS_STAGE names the database under the level's build folder (cts_tree, cts, route, ...). Wires are estimated
# from placement, the clock's on the tree's layer (CTS_WIRE_LAYER), as the tree stage times them. Writes OUT.tsv
# (pin, cell, clock, arrival in ps, nearest non-buffer driver, its cell, buffers on the way, the gate's arrival, x, y in um)
# and OUT.txt (the summary). A register with no arrival, or a database with no register, stops the script.
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/clock.tcl

foreach name {ARRIVALS_STAGE ARRIVALS_OUT} {
  if {![info exists ::env($name)]} {
    utl::error FLW 60 "clock_arrivals: $name is not set"
  }
}
load_stage_corners $::env(ARRIVALS_STAGE)
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement
sta::worst_slack_cmd max

# arrival of a rising clock at a pin at the slow corner, midway between early and late, from clk or, for the
# registers of a generated clock, from that clock, whose latency runs from the clk port through its divider
proc arrival_at {pin_name} {
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  foreach clock [concat clk [dict keys $times]] {
    if {[dict exists $times $clock slow]} {
      return [list $clock [sta::time_sta_ui [dict get $times $clock slow]]]
    }
  }
  return ""
}

# from a clock pin up through buffers and inverters to the first other driver: {buffers driver master}
proc up_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {1} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return [list $chain PORT PORT]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|CKINV|INV|HB)} $master]} {
      return [list $chain [$inst getName] $master]
    }
    lappend chain [$inst getName]
    set net [[$inst findITerm A] getNet]
  }
}

set inside [block_clock_insertion slow]
set table [open $::env(ARRIVALS_OUT).tsv w]
set groups {ungated {} gated {}}
set gate_arrivals {}
foreach pin [sta::all_registers -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[dict exists $inside $master] || $master in $::env(RAM_MASTERS)} continue
  set name [get_full_name $pin]
  set found [arrival_at $name]
  if {$found eq ""} {
    utl::error FLW 61 "clock_arrivals: no clock arrives at $name"
  }
  lassign $found clock arrival
  set iterm [sta::sta_to_db_pin $pin]
  lassign [up_chain $iterm] chain driver driver_master
  set gate_arrival ""
  if {[string match {ICG*} $driver_master]} {
    set gate_arrival [lindex [arrival_at $driver/CLK] 1]
    dict lappend groups gated $arrival
    dict set gate_arrivals $driver $gate_arrival
  } else {
    dict lappend groups ungated $arrival
  }
  lassign [pin_location $iterm] x y
  puts $table [join [list $name $master $clock [format %.1f $arrival] $driver $driver_master [llength $chain] $gate_arrival \
    [format %.2f [expr {$x / 1000.0}]] [format %.2f [expr {$y / 1000.0}]]] "\t"]
}
close $table

set summary [open $::env(ARRIVALS_OUT).txt w]
puts $summary "clock arrival at the slow corner, functional mode, $::env(ARRIVALS_STAGE).odb, placement estimates"
set all [concat [dict get $groups ungated] [dict get $groups gated]]
if {![llength $all]} {
  utl::error FLW 62 "clock_arrivals: no register clock pin found"
}
foreach {group times} [list all $all {*}$groups] {
  if {![llength $times]} {
    puts $summary "[format %-8s $group] none"
    continue
  }
  set sorted [lsort -real $times]
  set count [llength $sorted]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / $count}]
  set bins {}
  foreach time $sorted {
    dict incr bins [expr {int($time / 25) * 25}]
  }
  set histogram [join [lmap {bin count_in} $bins {format "%d:%d" $bin $count_in}] " "]
  puts $summary [format "%-8s %6d registers, %.1f to %.1f ps, mean %.1f, 1st and 99th percentile %.1f and %.1f; by 25 ps: %s" \
    $group $count [lindex $sorted 0] [lindex $sorted end] $mean [lindex $sorted [expr {$count / 100}]] \
    [lindex $sorted [expr {$count * 99 / 100}]] $histogram]
}
if {[dict size $gate_arrivals]} {
  set times [dict values $gate_arrivals]
  puts $summary [format "gates    %6d with registers, clock pins at %.1f to %.1f ps" [dict size $gate_arrivals] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
close $summary
puts [exec cat $::env(ARRIVALS_OUT).txt]
