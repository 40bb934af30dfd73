# eco: the cells that the setup and hold sessions added, resized or moved are legalized with every other cell
# locked, and the nets whose pins changed lose their wires and get new guides
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/eco_common.tcl

load_eco_corners $::env(ECO_PLACE_IN)
set reports $out/reports
set block [ord::get_db_block]
# cells_before and nets_before, the routed database's
source $out/eco_before.tcl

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


# timing on placement estimates, in the functional mode (a global route of this session covers only the changed nets)
# (the estimate comes first, since the constraints' port budgets count from the register nearest the clock's mean
# arrival when they are read; flow/eco_hold.tcl)
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
summary eco_placed
write_db $out/eco_placed.odb
