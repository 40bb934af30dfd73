# eco stages: three corners, extraction and the summary of a routed database

# slow and fast for repair, typical for the clock pins' slew
proc load_eco_corners {name} {
  suppress_message STA 1212
  define_corners slow typical fast
  foreach corner {slow typical fast} {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::out/$name.odb
  source $::env(SET_RC)
  set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
}

proc extract_wires {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow typical fast} {
    read_spef -corner $corner $spef
  }
}

proc pin_slew {pin corner} {
  set scene [sta::find_scene $corner]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      foreach value [regexp -all -inline {[0-9.]+} [$vertex slew_scenes_string $edge [list $scene] max 0 3]] {
        set worst [expr {max($worst, $value)}]
      }
    }
  }
  return $worst
}

# register clock pins over a slew at one corner, worst first
proc slow_clock_pins {corner limit_ps} {
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    set slew [pin_slew $pin $corner]
    if {$slew > $limit_ps} {
      lappend found [list [get_full_name $pin] $slew]
    }
  }
  return [lsort -real -decreasing -index 1 $found]
}

proc driver_of {pin} {
  return [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
}

proc summary {name} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/${name}_electrical.txt
  set violators {}
  set section ""
  foreach line [split [exec cat $::reports/${name}_electrical.txt] "\n"] {
    if {[regexp {^max (\w+)} $line -> section]} continue
    if {[string match {*VIOLATED*} $line]} {
      dict incr violators $section
    }
  }
  set clock_pins [slow_clock_pins typical $::env(ECO_CLOCK_SLEW_PS)]
  set worst [expr {[llength $clock_pins] ? [lindex $clock_pins 0 1] : 0.0}]
  set channel [open $::reports/${name}_summary.txt w]
  puts $channel "wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
  puts $channel "tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
  puts $channel "setup endpoints failing [sta::endpoint_violation_count max]"
  puts $channel "hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
  puts $channel "hold tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] ps"
  puts $channel "hold endpoints failing [sta::endpoint_violation_count min]"
  foreach section {slew capacitance fanout} {
    puts $channel "$section violators [expr {[dict exists $violators $section] ? [dict get $violators $section] : 0}]"
  }
  puts $channel "clock pins over $::env(ECO_CLOCK_SLEW_PS) ps at typical [llength $clock_pins], worst [format %.1f $worst] ps"
  close $channel
  puts [exec cat $::reports/${name}_summary.txt]
}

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

# a leaf buffer that can neither grow nor move under the clock slew drives a row of registers too long for one wire: a
# second buffer of the same cell, on the same input net, takes the half of the registers on one side of the row's
# middle, and each buffer stands at the middle of its own half, so both halves keep the leaf's depth and nearly its
# insertion. buffers with fewer than four loads, and cells that are not buffers, are left as they are
proc split_clock_leaves {insts prefix} {
  set block [ord::get_db_block]
  set changes {}
  set index 0
  foreach inst $insts {
    set name [$inst getName]
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
      lappend changes "$name ([[$inst getMaster] getName]): not a buffer, left as it is"
      continue
    }
    set sinks {}
    foreach pin [[$output getNet] getITerms] {
      if {$pin ne $output} {
        lappend sinks $pin
      }
    }
    if {[llength $sinks] < 4} {
      lappend changes "$name: [llength $sinks] loads, left as it is"
      continue
    }
    set xs {}
    set ys {}
    foreach pin $sinks {
      lassign [$pin getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$span_x >= $span_y ? 1 : 2}]
    set ordered {}
    foreach pin $sinks x $xs y $ys {
      lappend ordered [list $pin [expr {$axis == 1 ? $x : $y}]]
    }
    set ordered [lsort -integer -index 1 $ordered]
    set half [expr {[llength $ordered] / 2}]
    set kept [lmap pair [lrange $ordered 0 [expr {$half - 1}]] {lindex $pair 0}]
    set taken [lmap pair [lrange $ordered $half end] {lindex $pair 0}]
    while {[$block findInst ${prefix}_$index] ne "NULL"} {
      incr index
    }
    set clone [odb::dbInst_create $block [$inst getMaster] ${prefix}_$index]
    set clone_net [odb::dbNet_create $block ${prefix}_net_$index]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect [$input getNet]
    [$clone findITerm Y] connect $clone_net
    foreach pin $taken {
      $pin disconnect
      $pin connect $clone_net
    }
    foreach {cell pins} [list $inst $kept $clone $taken] {
      set sum_x 0.0
      set sum_y 0.0
      foreach pin $pins {
        lassign [$pin getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set x [expr {round($sum_x / [llength $pins]) - [[$cell getMaster] getWidth] / 2}]
      set y [expr {round($sum_y / [llength $pins]) - [[$cell getMaster] getHeight] / 2}]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
    }
    lappend changes "$name ([[$inst getMaster] getName]): [llength $taken] of [llength $sinks] loads to ${prefix}_$index,\
      split across [expr {$axis == 1 ? "x" : "y"}] over [format %.1f [$block dbuToMicrons [expr {max($span_x, $span_y)}]]] um"
    incr index
  }
  return $changes
}

# signal drivers of the pins over the slew limit, grown within their cells' equivalents on the extracted wires
proc allowed_cell {lib_cell} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern [get_name $lib_cell]]} {
      return 0
    }
  }
  return 1
}

# the larger sizes of a cell's own family (NAND2xp5, NAND2x1, NAND2x1p5 ...; BUFx12, BUFx12f ...) in its own
# threshold flavour, by area; a swap that does not fit the cell's pins is refused by replace_cell and skipped
proc larger_equivalents {cell} {
  set master [get_property $cell ref_name]
  if {![regexp {^([A-Z0-9]+)x[0-9p]+f?_ASAP7_75t_(\w+)$} $master -> family flavour]} {
    return {}
  }
  set area [get_property [lindex [get_lib_cells */$master] 0] area]
  set found {}
  foreach lib_cell [get_lib_cells */${family}x*_ASAP7_75t_$flavour] {
    set name [get_name $lib_cell]
    if {![regexp "^${family}x\[0-9p\]+f?_ASAP7_75t_$flavour\$" $name] || ![allowed_cell $lib_cell]} continue
    set cell_area [get_property $lib_cell area]
    if {$cell_area > $area && ![dict exists $found $name]} {
      dict set found $name $cell_area
    }
  }
  set sizes {}
  dict for {name cell_area} $found {
    lappend sizes [list $name $cell_area]
  }
  return [lmap pair [lsort -real -index 1 $sizes] {lindex $pair 0}]
}

proc worst_load_slew {cell corner} {
  set worst 0.0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    set worst [expr {max($worst, [pin_slew $output $corner])}]
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set worst [expr {max($worst, [pin_slew $load $corner])}]
    }
  }
  return $worst
}

proc grow_slow_drivers {report} {
  report_check_types -max_slew -violators > $report
  set drivers {}
  foreach line [split [exec cat $report] "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      set pin [sta::find_pin $pin_name]
      if {$pin eq "NULL" || $pin eq ""} continue
      foreach driver [driver_of [get_full_name $pin]] {
        set cell [get_cells -of_objects $driver]
        dict set drivers [get_full_name $cell] $cell
      }
    }
  }
  set changes {}
  dict for {name cell} $drivers {
    set master [get_property $cell ref_name]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    set current $master
    set worst [worst_load_slew $cell slow]
    foreach next [larger_equivalents $cell] {
      if {[catch {replace_cell $cell $next}]} continue
      set slew [worst_load_slew $cell slow]
      if {$slew > $worst - 2.0} {
        replace_cell $cell $current
        break
      }
      set current $next
      set worst $slew
    }
    if {$current ne $master} {
      lappend changes "$name $master to $current, [format %.1f $worst] ps"
    }
  }
  return $changes
}

# loads still over the slew limit at the end of a long net, once their driver has grown: a buffer halfway between the
# driver and the middle of those loads drives them, so that each half of the wire carries half its length
proc split_slow_nets {report buffer_cell} {
  report_check_types -max_slew -violators > $report
  set loads {}
  foreach line [split [exec cat $report] "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      set pin [sta::find_pin $pin_name]
      if {$pin eq "NULL" || $pin eq "" || [get_property $pin direction] ne "input"} continue
      set net [get_nets -of_objects $pin]
      if {[llength $net] != 1} continue
      dict lappend loads [get_full_name $net] $pin
    }
  }
  set block [ord::get_db_block]
  set changes {}
  set index 0
  dict for {net_name pins} $loads {
    set driver [driver_of [get_full_name [lindex $pins 0]]]
    if {[llength $driver] != 1} continue
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
    if {!$found} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [$block dbuToMicrons [expr {round(($driver_x + $sum_x / [llength $pins]) / 2.0)}]]
    set y [$block dbuToMicrons [expr {round(($driver_y + $sum_y / [llength $pins]) / 2.0)}]]
    insert_buffer -buffer_cell $buffer_cell -net [get_nets $net_name] -load_pins $pins -location [list $x $y] \
      -buffer_name eco_slew_$index -net_name eco_slew_net_$index
    lappend changes "$net_name: [llength $pins] loads behind a buffer at [format %.2f $x] [format %.2f $y] um"
    incr index
  }
  return $changes
}

# a placement estimate for each net whose pins changed since the routed database, and for each net of a cell that
# moved since (its extracted wires end where the cell was: the third build's ECO moved six clock buffers, its hold
# sessions timed their nets on the old wires, and the east staging RAMs' clock came 92 ps later once routed, leaving
# their inputs at -30.7 ps of hold at the fast corner); the others on their extracted wires. corners: those loaded,
# or none for a session of one corner
proc estimate_changed_nets {nets_before cells_before spef {corners {slow typical fast}}} {
  estimate_parasitics -placement
  if {[llength $corners]} {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set net_name [$net getName]
    if {![dict exists $nets_before $net_name] || [dict get $nets_before $net_name] ne [net_pins $net]} {
      dict set changed $net_name 1
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    if {[lrange [dict get $cells_before $name] 1 2] eq [lrange [cell_state $inst] 1 2]} continue
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] 1
      }
    }
  }
  foreach net_name [dict keys $changed] {
    est::estimate_parasitic_net [sta::find_net $net_name]
  }
  return [dict size $changed]
}

# drivers over their capacitance limit grow to the next size of their family, in up to four rounds
proc grow_loaded_drivers {report} {
  set changes {}
  for {set round 0} {$round < 4} {incr round} {
    report_check_types -max_capacitance -violators > $report
    set drivers {}
    foreach line [split [exec cat $report] "\n"] {
      if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
        set pin [sta::find_pin $pin_name]
        if {$pin eq "NULL" || $pin eq ""} continue
        foreach driver [driver_of [get_full_name $pin]] {
          set cell [get_cells -of_objects $driver]
          dict set drivers [get_full_name $cell] $cell
        }
      }
    }
    if {![dict size $drivers]} break
    set grown 0
    dict for {name cell} $drivers {
      set master [get_property $cell ref_name]
      foreach next [larger_equivalents $cell] {
        if {![catch {replace_cell $cell $next}]} {
          lappend changes "$name $master to $next for capacitance"
          incr grown
          break
        }
      }
    }
    if {!$grown} break
  }
  return $changes
}

# an output port driven by a register or a gate, with no buffer or inverter between (sign-off's electrical check,
# port_buffers): the scan stitch joins each scan_out port to its chain's last flop after placement, so no buffer of
# the flow's stands there. a buffer beside the port takes the port alone; the flop's other loads stay on its net
proc buffer_bare_ports {buffer_cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  if {$master eq "NULL"} {
    utl::error FLW 44 "no master $buffer_cell for the port buffers"
  }
  set core [$block getCoreArea]
  set width [$master getWidth]
  set height [$master getHeight]
  set changes {}
  foreach port [$block getBTerms] {
    if {[$port getIoType] ne "OUTPUT" || [$port getSigType] ne "SIGNAL"} continue
    set net [$port getNet]
    if {$net eq "NULL"} continue
    set drivers {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        lappend drivers $pin
      }
    }
    if {[llength $drivers] != 1} continue
    set driver [lindex $drivers 0]
    set driver_master [[$driver getInst] getMaster]
    if {[$driver_master isBlock] || [regexp {^(BUF|INV|HB)} [$driver_master getName]]} continue
    set name eco_port_buffer_[llength $changes]
    set inst [odb::dbInst_create $block $master $name]
    set port_net [odb::dbNet_create $block ${name}_net]
    $port connect $port_net
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $port_net
    set box [$port getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2 - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2 - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend changes "[$port getName]: [[$driver getInst] getName] ([$driver_master getName]) behind $name at\
      [format %.2f [$block dbuToMicrons $x]] [format %.2f [$block dbuToMicrons $y]] um"
  }
  return $changes
}

# a buffer behind each input port whose loads are all logic or registers. the slice buffers no port at placement, and
# its inputs had buffers only where hold repair happened to put one (four bist inputs had none on the build of commit
# c6b1b5f, which sign-off's port_buffers item refused)
proc buffer_bare_inputs {buffer_cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  if {$master eq "NULL"} {
    utl::error FLW 45 "no master $buffer_cell for the port buffers"
  }
  set core [$block getCoreArea]
  set width [$master getWidth]
  set height [$master getHeight]
  set changes {}
  foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL"} continue
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set loads [$net getITerms]
    if {![llength $loads]} continue
    set buffered 0
    foreach pin $loads {
      set load_master [[$pin getInst] getMaster]
      if {[$load_master isBlock] || [regexp {^(BUF|INV|HB)} [$load_master getName]]} {
        set buffered 1
      }
    }
    if {$buffered} continue
    # the port keeps its net, whose name the netlist gives the port, and the loads move to the buffer's
    set name eco_input_buffer_[llength $changes]
    set inst [odb::dbInst_create $block $master $name]
    set load_net [odb::dbNet_create $block ${name}_net]
    foreach pin $loads {
      $pin disconnect
      $pin connect $load_net
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $load_net
    set box [$port getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2 - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2 - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend changes "[$port getName]: [llength $loads] loads behind $name at\
      [format %.2f [$block dbuToMicrons $x]] [format %.2f [$block dbuToMicrons $y]] um"
  }
  return $changes
}

# registers on port paths: the first register behind each input port other than a clock's, and the last register in
# front of each output port; standard-cell flops only, clock gates and blocks left out. pins are their clock pins
proc port_register_clock_pins {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend inputs $port
    }
  }
  set cells {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                 [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    dict set cells [get_full_name $cell] $cell
  }
  set pins {}
  dict for {name cell} $cells {
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    if {[llength $clock_pin] == 1} {
      lappend pins $clock_pin
    }
  }
  return $pins
}

# the clock's registers' mean arrival at a corner, and each port register's arrival there in ps, keyed by its clock
# pin: the latencies of the register clock pins as the constraints' port budgets measure them (::clock_arrival, which
# the constraints read)
proc port_register_arrivals {clock corner pins} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $all $clock]} {
    utl::error FLW 46 "no register latencies of $clock"
  }
  set sum 0.0
  set count 0
  dict for {pin corners} [dict get $all $clock] {
    if {[dict exists $corners $corner]} {
      set sum [expr {$sum + [dict get $corners $corner]}]
      incr count
    }
  }
  if {!$count} {
    utl::error FLW 47 "no latencies of $clock at the $corner corner"
  }
  set arrivals {}
  foreach pin $pins {
    if {[dict exists $all $clock $pin $corner]} {
      dict set arrivals $pin [expr {[dict get $all $clock $pin $corner] * 1e12}]
    }
  }
  return [list [expr {$sum / $count * 1e12}] $arrivals]
}

# port registers whose clock comes more than early_ps ahead of the clock's mean at the slow corner get a delay cell in
# front of their clock pins, one cell for the early registers of each clock net, a step at a time until none is that
# early; the nets that the steps make are estimated from placement. registers later than the mean by as much are
# listed, since no step here makes a clock earlier
proc delay_early_port_registers {clock cell early_ps most_steps report} {
  set block [ord::get_db_block]
  set pins [port_register_clock_pins]
  lassign [port_register_arrivals $clock slow $pins] mean arrivals
  set channel [open $report w]
  puts $channel "[llength $pins] port registers, [dict size $arrivals] on $clock; register mean [format %.1f $mean] ps at the slow corner"
  set first_early [dict size [dict filter $arrivals script {pin time} {expr {$time < $mean - $early_ps}}]]
  set added 0
  for {set step 1} {$step <= $most_steps} {incr step} {
    set groups {}
    dict for {pin time} $arrivals {
      if {$time < $mean - $early_ps} {
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        dict lappend groups [$net getName] $pin
      }
    }
    if {![dict size $groups]} break
    set count 0
    dict for {net_name group} $groups {
      set xs {}
      set ys {}
      foreach pin $group {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
      set x [$block dbuToMicrons [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]]
      set y [$block dbuToMicrons [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
      set net [get_nets -of_objects [lindex $group 0]]
      insert_buffer -buffer_cell $cell -net $net -load_pins $group -location [list $x $y] \
        -buffer_name eco_port_clock_${step}_$count -net_name eco_port_clock_net_${step}_$count
      est::estimate_parasitic_net [get_nets -of_objects [lindex $group 0]]
      est::estimate_parasitic_net [sta::find_net $net_name]
      incr count
    }
    incr added $count
    lassign [port_register_arrivals $clock slow $pins] mean arrivals
    puts $channel "step $step: $count delay cells on the nets of the early registers; register mean [format %.1f $mean] ps"
  }
  set early [dict filter $arrivals script {pin time} {expr {$time < $mean - $early_ps}}]
  set late [dict filter $arrivals script {pin time} {expr {$time > $mean + $early_ps}}]
  set times [lsort -real [dict values $arrivals]]
  puts $channel "$first_early port registers more than $early_ps ps early before, [dict size $early] after, with $added delay cells"
  puts $channel "[dict size $late] port registers more than $early_ps ps late, which no step here makes earlier"
  puts $channel "port registers at [format %.1f [lindex $times 0]] to [format %.1f [lindex $times end]] ps at the slow corner"
  set listed 0
  foreach {pin time} [lsort -stride 2 -index 1 -real -decreasing $late] {
    puts $channel "late: [get_full_name $pin] [format %.1f $time] ps"
    if {[incr listed] == 10} break
  }
  close $channel
  return $added
}

# a cell put by odb between a net and some of its loads, with a new net for them, placed at x y (dbu); both nets are
# estimated. insert_buffer stopped on a net that odb had changed before (EST-0104), so the eco's own steps use this
proc odb_buffer {master_name net loads x y prefix} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst ${prefix}_$index] ne "NULL" || [$block findNet ${prefix}_net_$index] ne "NULL"} {
    incr index
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${prefix}_$index]
  set new_net [odb::dbNet_create $block ${prefix}_net_$index]
  $new_net setSigType [$net getSigType]
  foreach pin $loads {
    $pin disconnect
    $pin connect $new_net
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $new_net
  set core [$block getCoreArea]
  set master [$inst getMaster]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  est::estimate_parasitic_net [sta::find_net [$net getName]]
  est::estimate_parasitic_net [sta::find_net [$new_net getName]]
  return [list $inst $new_net]
}

# split_slow_nets by odb, for a session in which insert_buffer stops (EST-0104): the slow loads of each net go behind a
# buffer halfway between the driver and their middle
proc split_slow_loads {report buffer_cell} {
  report_check_types -max_slew -violators > $report
  set loads {}
  foreach line [split [exec cat $report] "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      set pin [sta::find_pin $pin_name]
      if {$pin eq "NULL" || $pin eq "" || [get_property $pin direction] ne "input"} continue
      set db_pin [sta::sta_to_db_pin $pin]
      dict lappend loads [[$db_pin getNet] getName] $db_pin
    }
  }
  set block [ord::get_db_block]
  set changes {}
  dict for {net_name pins} $loads {
    set net [$block findNet $net_name]
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} continue
    lassign [pin_location $driver] driver_x driver_y
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign [pin_location $pin] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {round(($driver_x + $sum_x / double([llength $pins])) / 2.0)}]
    set y [expr {round(($driver_y + $sum_y / double([llength $pins])) / 2.0)}]
    lassign [odb_buffer $buffer_cell $net $pins $x $y eco_close_slew] inst
    lappend changes "$net_name: [llength $pins] loads behind [$inst getName] at [format %.2f [$block dbuToMicrons $x]]\
      [format %.2f [$block dbuToMicrons $y]] um"
  }
  return $changes
}

# an input buffer whose input pin is slower than limit_ps at any corner moves beside its port: the port's own wire
# to it is the slow part, which no driver of the block's can mend
proc pull_input_buffers {limit_ps} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set changes {}
  foreach port [get_ports -filter "direction == input"] {
    set first [port_first_pin $port]
    if {$first eq ""} continue
    set inst [[sta::sta_to_db_pin $first] getInst]
    set input [get_pins [$inst getName]/A]
    set slew 0.0
    foreach corner {slow typical fast} {
      set slew [expr {max($slew, [pin_slew $input $corner])}]
    }
    if {$slew <= $limit_ps} continue
    set bterm [$block findBTerm [get_full_name $port]]
    set box [$bterm getBBox]
    set master [$inst getMaster]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    lassign [$inst getLocation] old_x old_y
    $inst setLocation $x $y
    foreach pin [$inst getITerms] {
      if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] ni {POWER GROUND}} {
        est::estimate_parasitic_net [sta::find_net [[$pin getNet] getName]]
      }
    }
    lappend changes "[get_full_name $port]: [$inst getName] at [format %.1f $slew] ps moved\
      [format %.1f [$block dbuToMicrons [expr {abs($x - $old_x) + abs($y - $old_y)}]]] um to its port"
  }
  return $changes
}

# clk's rising latency at a pin object, midway between early and late, at one corner, in ps
proc pin_clock_arrival {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk $corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

# the group buffer inst fed from a tree net (a candidate: name, arrival, x, y) through repeaters at most step_um
# apart, put from the group's end; returns the chain from the group buffer up
proc feed_group {inst candidate x y repeater_cell step_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $candidate feed arrival feed_x feed_y
  set chain [list $inst]
  set distance [expr {(abs($feed_x - $x) + abs($feed_y - $y)) / double($dbu)}]
  set hops [expr {int(ceil($distance / $step_um))}]
  set feed_net [$block findNet $feed]
  [$inst findITerm A] connect $feed_net
  est::estimate_parasitic_net [sta::find_net $feed]
  # the first repeater stands beside the feed's driver, so that the feed's other loads see only its pin
  for {set hop [expr {$hops - 1}]} {$hop >= 0} {incr hop -1} {
    set fraction [expr {$hop / double($hops)}]
    set hop_x [expr {round($feed_x + ($x - $feed_x) * $fraction)}]
    set hop_y [expr {round($feed_y + ($y - $feed_y) * $fraction)}]
    lassign [odb_buffer $repeater_cell $feed_net [list [[lindex $chain end] findITerm A]] $hop_x $hop_y \
      eco_port_clock_repeater] repeater
    lappend chain $repeater
  }
  return $chain
}

# the late port registers of the clk tree leave their leaves in groups, one group a leaf. a group gets a buffer of its
# own beside it, fed from an ungated tree net through repeaters at most step_um apart; the net is the one whose
# arrival and distance put the group on the register mean at the slow corner, tried again with an earlier net while
# the group stays late, and an early group gets delay cells. new and changed nets are timed on placement estimates
proc hang_late_port_registers {buffer_cell repeater_cell delay_cell late_ps reach_um step_um report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pins [port_register_clock_pins]
  lassign [port_register_arrivals clk slow $pins] mean arrivals
  set channel [open $report w]
  puts $channel "[dict size $arrivals] port registers on clk, register mean [format %.1f $mean] ps at the slow corner"

  set groups {}
  dict for {pin time} $arrivals {
    if {$time > $mean + $late_ps} {
      dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  set root [[$block findBTerm clk] getNet]
  set candidates {}
  foreach net [tree_nets $root] {
    if {[dict exists $groups [$net getName]]} continue
    lassign [net_driver $net] driver location is_port
    if {$driver eq "" || $is_port} continue
    set arrival [clock_arrival $driver slow]
    if {$arrival eq ""} continue
    lappend candidates [list [$net getName] $arrival {*}$location]
  }

  set index 0
  set repeaters 0
  set delays 0
  dict for {net_name group} $groups {
    set x 0
    set y 0
    foreach pin $group {
      lassign [pin_location [sta::sta_to_db_pin $pin]] pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set buffer eco_port_clock_buffer_$index
    set group_net eco_port_clock_$index
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] $buffer]
    set net [odb::dbNet_create $block $group_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    foreach pin $group {
      set db_pin [sta::sta_to_db_pin $pin]
      $db_pin disconnect
      $db_pin connect $net
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED

    # a leaf buffer left with no load goes, since the router refuses a pin that no guide reaches (DRT-0222)
    set leaf [$block findNet $net_name]
    set leaf_loads 0
    set leaf_driver ""
    foreach pin [$leaf getITerms] {
      if {[$pin isInputSignal]} {
        incr leaf_loads
      } elseif {[$pin isOutputSignal]} {
        set leaf_driver [$pin getInst]
      }
    }
    if {!$leaf_loads && $leaf_driver ne ""} {
      set leaf_input [[$leaf_driver findITerm A] getNet]
      odb::dbInst_destroy $leaf_driver
      odb::dbNet_destroy $leaf
      est::estimate_parasitic_net [sta::find_net [$leaf_input getName]]
      puts $channel "$net_name: its driver removed"
    } else {
      est::estimate_parasitic_net [sta::find_net $net_name]
    }
    puts $channel "$net_name: [llength $group] registers from [format %+.1f [expr {[dict get $arrivals [lindex $group 0]] - $mean}]] ps\
      behind $buffer"

    # feeds by predicted arrival, each tried once: a repeater and its wire about 25 ps, the group buffer 20 ps. a
    # group still late comes off its chain and tries an earlier feed; the least late of the chains is kept
    set tried {}
    set target $mean
    set best_miss 1e30
    set best_feed ""
    for {set attempt 0} {$attempt < 6} {incr attempt} {
      set choice ""
      set best_cost 1e30
      foreach candidate $candidates {
        lassign $candidate feed arrival feed_x feed_y
        if {$feed in $tried} continue
        set distance [expr {(abs($feed_x - $x) + abs($feed_y - $y)) / double($dbu)}]
        if {$distance > $reach_um} continue
        set hops [expr {int(ceil($distance / $step_um))}]
        set cost [expr {abs($arrival + 25.0 * $hops + 0.1 * $distance + 20.0 - $target) + 0.02 * $distance}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set choice $candidate
        }
      }
      if {$attempt == 5 || $choice eq ""} {
        set choice $best_feed
      }
      if {$choice eq ""} break
      lassign $choice feed arrival feed_x feed_y
      lappend tried $feed
      set chain [feed_group $inst $choice $x $y $repeater_cell $step_um]
      sta::worst_slack_cmd max
      set times [lmap pin $group { pin_clock_arrival $pin slow }]
      set miss [expr {[tcl::mathop::+ {*}$times] / double([llength $times]) - $mean}]
      set line "  from $feed at [format %.1f $arrival] ps, [expr {[llength $chain] - 1}] repeaters: [format %+.1f $miss] ps"
      puts $channel $line
      puts "eco close: $line"
      if {$miss <= $late_ps / 2.0 || $choice eq $best_feed} break
      if {abs($miss) < abs($best_miss)} {
        set best_miss $miss
        set best_feed $choice
      }
      foreach repeater [lrange $chain 1 end] {
        set output [[$repeater findITerm Y] getNet]
        odb::dbInst_destroy $repeater
        odb::dbNet_destroy $output
      }
      [$inst findITerm A] disconnect
      est::estimate_parasitic_net [sta::find_net $feed]
      set target [expr {$target - $miss}]
    }
    if {[[$inst findITerm A] getNet] eq "NULL"} {
      utl::error FLW 49 "no feed within $reach_um um of $buffer"
    }
    incr repeaters [expr {[llength $chain] - 1}]

    # an early group waits on delay cells
    for {set step 0} {$step < 4} {incr step} {
      sta::worst_slack_cmd max
      set times [lmap pin $group { pin_clock_arrival $pin slow }]
      set miss [expr {[tcl::mathop::+ {*}$times] / double([llength $times]) - $mean}]
      if {$miss > -$late_ps / 2.0} break
      set feed_net [[$inst findITerm A] getNet]
      odb_buffer $delay_cell $feed_net [list [$inst findITerm A]] $x $y eco_port_clock_delay
      incr delays
    }
    sta::worst_slack_cmd max
    set times [lmap pin $group { pin_clock_arrival $pin slow }]
    puts $channel "  $buffer: [format %+.1f [expr {[tcl::mathfunc::min {*}$times] - $mean}]] to\
      [format %+.1f [expr {[tcl::mathfunc::max {*}$times] - $mean}]] ps"
    incr index
  }

  sta::worst_slack_cmd max
  lassign [port_register_arrivals clk slow $pins] mean arrivals
  set times [lsort -real [dict values $arrivals]]
  set over 0
  foreach time $times {
    if {abs($time - $mean) > $late_ps} {
      incr over
    }
  }
  puts $channel "after: $index group buffers, $repeaters repeaters, $delays delay cells; register mean [format %.1f $mean] ps,\
    port registers [format %+.1f [expr {[lindex $times 0] - $mean}]] to [format %+.1f [expr {[lindex $times end] - $mean}]] ps,\
    $over more than $late_ps ps off"
  close $channel
  puts [exec cat $report]
  return $index
}

# a delay cell between a driver and every load of its net, placed beside the driver; returns the loads' new net
proc delay_net {cell net location} {
  set db_net [sta::sta_to_db_net $net]
  set loads {}
  foreach pin [$db_net getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads $pin
    }
  }
  lassign $location x y
  lassign [odb_buffer $cell $db_net $loads $x $y eco_close_hold] inst new_net
  return [sta::find_net [$new_net getName]]
}

# a delay cell in front of one load pin, placed beside it; returns the pin's new net
proc delay_pin {cell pin} {
  set db_pin [sta::sta_to_db_pin $pin]
  lassign [pin_location $db_pin] x y
  lassign [odb_buffer $cell [$db_pin getNet] [list $db_pin] $x $y eco_close_hold] inst new_net
  return [sta::find_net [$new_net getName]]
}

# takes out the delay cell that drives a net: its loads go back to the cell's input net
proc undo_delay {net} {
  set output_net [sta::sta_to_db_net $net]
  set inst ""
  foreach pin [$output_net getITerms] {
    if {[$pin isOutputSignal]} {
      set inst [$pin getInst]
    }
  }
  set input_net [[$inst findITerm A] getNet]
  foreach pin [$output_net getITerms] {
    if {[$pin getInst] eq $inst} continue
    $pin disconnect
    $pin connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  est::estimate_parasitic_net [sta::find_net [$input_net getName]]
}

proc macro_input_pins {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set masters [[$inst getMaster] getName] 1
    }
  }
  set pins {}
  foreach master [dict keys $masters] {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master" *] -filter "direction == input"] {
      if {[llength [get_nets -quiet -of_objects $pin]]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc pin_slack {pin kind} {
  set slack [get_property $pin $kind]
  return [expr {$slack eq "" || $slack eq "INF" ? 1e30 : $slack}]
}

# the port's first pin: the output of its input buffer, or nothing where the port meets logic directly
proc port_first_pin {port} {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return ""
  }
  set loads {}
  foreach pin [[$bterm getNet] getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads $pin
    }
  }
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
          return [get_pins [$inst getName]/[[$pin getMTerm] getName]]
        }
      }
    }
  }
  return ""
}

# hold misses of the session's mode repaired where they start: a miss from an input port gets delay cells behind its
# input buffer, which delay no register's path; an endpoint of scan data, or one with setup to spare, gets them in
# front of its pin, scan inputs with a margin of their own. setup: func slack at the slow corner of each pin by name, for a session in shift mode, or empty to
# read the session's own. a step that leaves less than guard_ps of that slack is taken out again
proc close_hold {cell margin_ps scan_margin_ps guard_ps most_steps setup channel} {
  set block [ord::get_db_block]
  set cells 0
  set own [expr {![dict size $setup]}]

  # a step taken out again leaves its net on a placement estimate, which read up to 34 ps more hold than the extracted
  # wire at rx_data[64] in shift, so the endpoints behind it keep the hold read before any step
  set before {}
  foreach pin [concat [all_registers -data_pins] [macro_input_pins]] {
    dict set before $pin [pin_slack $pin slack_min]
  }
  set suspect {}

  # input ports
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set first [port_first_pin $port]
    if {$first eq ""} continue
    set slack [pin_slack $first slack_min]
    if {$slack >= $margin_ps} continue
    set start_setup [pin_slack $first slack_max]
    set first_name [get_full_name $first]
    set allowed [expr {$own ? 1e30 : ([dict exists $setup $first_name] ? [dict get $setup $first_name] - $guard_ps : 0)}]
    set net [get_nets -of_objects $first]
    set location [pin_location [sta::sta_to_db_pin $first]]
    set steps 0
    while {$steps < $most_steps && [pin_slack $first slack_min] < $margin_ps} {
      set next [delay_net $cell $net $location]
      set lost [expr {$start_setup - [pin_slack $first slack_max]}]
      if {($own && [pin_slack $first slack_max] < $guard_ps) || (!$own && $lost > $allowed)} {
        undo_delay $next
        foreach endpoint [get_fanout -from $first -endpoints_only -flat] {
          if {[dict exists $before $endpoint]} {
            dict set suspect $endpoint [dict get $before $endpoint]
          }
        }
        break
      }
      set net $next
      incr cells
      incr steps
    }
    puts $channel "$name: hold [format %.1f $slack] to [format %.1f [pin_slack $first slack_min]] ps with $steps delay cells"
  }

  # endpoints
  foreach pin [concat [all_registers -data_pins] [macro_input_pins]] {
    set slack [pin_slack $pin slack_min]
    set optimism [expr {[dict exists $suspect $pin] ? max(0.0, $slack - [dict get $suspect $pin]) : 0.0}]
    set slack [expr {$slack - $optimism}]
    if {$slack >= max($margin_ps, $scan_margin_ps)} continue
    set scan [expr {[get_property $pin lib_pin_name] eq "SI"}]
    set aim [expr {($scan ? $scan_margin_ps : $margin_ps) + $optimism}]
    if {$slack + $optimism >= $aim} continue
    set name [get_full_name $pin]
    set start_setup [pin_slack $pin slack_max]
    set allowed [expr {$own ? 1e30 : ([dict exists $setup $name] ? [dict get $setup $name] - $guard_ps : 0)}]
    set steps 0
    while {$steps < $most_steps && [pin_slack $pin slack_min] < $aim} {
      set next [delay_pin $cell $pin]
      set lost [expr {$start_setup - [pin_slack $pin slack_max]}]
      if {!$scan && (($own && [pin_slack $pin slack_max] < $guard_ps) || (!$own && $lost > $allowed))} {
        set driver [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects \
          [get_pins -of_objects $next -filter "direction == output"]] -filter "direction == input"]] \
          -filter "direction == output"]
        undo_delay $next
        if {[llength $driver]} {
          foreach endpoint [get_fanout -from $driver -endpoints_only -flat] {
            if {[dict exists $before $endpoint] && ![dict exists $suspect $endpoint]} {
              dict set suspect $endpoint [dict get $before $endpoint]
            }
          }
        }
        break
      }
      incr cells
      incr steps
    }
    puts $channel "$name: hold [format %.1f $slack] to [format %.1f [pin_slack $pin slack_min]] ps with $steps delay cells"
  }
  return $cells
}
