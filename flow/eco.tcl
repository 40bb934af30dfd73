source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/eco_common.tcl

load_eco_corners route
set reports $out/reports
if {![design_is_routed]} {
  utl::error FLW 40 "route.odb is not routed"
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

# every cell's master and place, and every net's pins, to find what the repairs touch
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach pin [$net getITerms] {
    lappend pins [[$pin getInst] getName]/[[$pin getMTerm] getName]
  }
  foreach port [$net getBTerms] {
    lappend pins [$port getName]
  }
  return [lsort $pins]
}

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

# cells that are new or moved and overlap a block or RAM with its halo go to the nearest side that lies in the core
proc evict_from_macros {cells_before halo_um} {
  set block [ord::get_db_block]
  set halo [$block micronsToDbu $halo_um]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 1] eq [$inst getLocation]} continue
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    for {set round 0} {$round < 4} {incr round} {
      lassign [$inst getLocation] x y
      set inside ""
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x + $width > $x0 && $x < $x1 && $y + $height > $y0 && $y < $y1} {
          set inside $box
          break
        }
      }
      if {$inside eq ""} break
      lassign $inside x0 y0 x1 y1
      set options {}
      if {$x0 - $width >= [$core xMin]} { lappend options [list [expr {$x + $width - $x0}] [expr {$x0 - $width}] $y] }
      if {$x1 + $width <= [$core xMax]} { lappend options [list [expr {$x1 - $x}] $x1 $y] }
      if {$y0 - $height >= [$core yMin]} { lappend options [list [expr {$y + $height - $y0}] $x [expr {$y0 - $height}]] }
      if {$y1 + $height <= [$core yMax]} { lappend options [list [expr {$y1 - $y}] $x $y1] }
      lassign [lindex [lsort -integer -index 0 $options] 0] distance new_x new_y
      $inst setLocation $new_x $new_y
    }
    if {$round > 0} {
      incr moved
    }
  }
  return $moved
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
  }
}
set channel [open $reports/eco_clock.txt w]
puts $channel "[llength $clock_changes] clock drivers changed"
foreach line $clock_changes {
  puts $channel $line
}
close $channel
puts [exec cat $reports/eco_clock.txt]

# electrical limits, then setup by sizing and swaps, then with buffers if still short. no buffer is removed: the
# port buffers would go first, and in a trial the removals left setup 20 ps worse
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -skip_buffering -skip_gate_cloning -skip_last_gasp \
  -skip_buffer_removal
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $::env(ECO_SETUP_MARGIN_PS)} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -skip_gate_cloning -skip_buffer_removal
}

# hold at the fast corner, keeping the setup margin
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin $::env(ECO_SETUP_MARGIN_PS)
set_dont_use $::env(DONT_USE_CELLS)

write_db $out/eco_repaired.odb

# new cells that the repairs dropped on a hardened block or RAM move to the nearest edge of its halo, since the
# legalizer finds no site within its reach there (DPL-0036 on a wire buffer over a slice)
set moved [evict_from_macros $cells_before $::env(MACRO_HALO)]
puts "eco: $moved new or moved cells taken off the macros"

# legalize the changed cells only, so that the others keep their places and guides
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins or cells changed lose their wires and get new guides
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
    lappend changed $name
  }
}
set removed 0
dict for {name state} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set nets $name $net
  }
}
foreach name $changed {
  foreach pin [[$block findInst $name] getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $changed] cells changed or added, $removed removed, [dict size $nets] nets to route"
# an incremental global route begun on the read database stops the resizer (GRT-0703, a pin without a segment of the
# stored routes), so the global router routes here the nets that have no wires and leaves the others as they are
set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
global_route -congestion_report_file $reports/eco_congestion.rpt
set wired 0
set guided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} { incr wired }
  if {[llength [$net getGuides]]} { incr guided }
}
puts "eco: $wired signal nets with wires, $guided with guides"

set channel [open $reports/eco_placed.txt w]
puts $channel "[llength $changed] cells changed or added, $removed removed, [dict size $nets] nets routed again, $moved taken off macros"
puts $channel "$wired signal nets with wires, $guided with guides"
close $channel
set channel [open $reports/eco_cells.txt w]
foreach name [lsort $changed] {
  set inst [$block findInst $name]
  set was [expr {[dict exists $cells_before $name] ? [lindex [dict get $cells_before $name] 0] : "new"}]
  puts $channel "$name $was [[$inst getMaster] getName]"
}
close $channel


# timing with the changed nets on their estimates
summary eco_placed
write_db $out/eco_placed.odb
