# every macro inside the core, on the grid, fixed and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      utl::error FLW 2 "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 3 "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      utl::error FLW 4 "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        utl::error FLW 5 "macros $name and $other_name overlap"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "checks: [llength $boxes] macros legal"
}

# every supply pin on its net, and each net's grid connected
proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
      set type [[$pin getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 10} {
          puts "checks: [$inst getName]/[[$pin getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
  if {$open} {
    utl::error FLW 6 "$open supply pins unconnected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::out/reports/grid_$net.rpt
  }
  puts "checks: supplies connected"
}

# every endpoint constrained
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints
  set found [utl::teeStringEnd]
  if {[regexp -nocase {unconstrained} $found]} {
    utl::error FLW 7 "unconstrained endpoints:\n$found"
  }
  puts "checks: every endpoint constrained"
}
