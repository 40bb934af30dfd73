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
