proc ram_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::env(RAM_MASTERS)} {
      lappend found $inst
    }
  }
  return $found
}

proc ram_clock_pins {inst} {
  set pins {}
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getName] in {clk rclk wclk}} {
      lappend pins $pin
    }
  }
  return $pins
}

# the tree builder would give the rams a macro tree of their own, far from the registers' arrival, so their clock pins
# leave the net before the tree is built and are hung on the register tree after it
proc detach_ram_clocks {} {
  set detached {}
  foreach inst [ram_instances] {
    foreach pin [ram_clock_pins $inst] {
      set net [$pin getNet]
      if {$net eq "NULL"} continue
      lappend detached [list $pin [$net getName]]
      $pin disconnect
    }
  }
  puts "clock: [llength $detached] ram clock pins detached"
  return $detached
}

# hardened blocks named in CLOCK_TRUNK_BLOCKS get their clock from a trunk of their own, so their clock pins leave the
# net before the tree is built
proc detach_block_clocks {} {
  set detached {}
  if {![info exists ::env(CLOCK_TRUNK_BLOCKS)]} {
    return $detached
  }
  set block [ord::get_db_block]
  set clock_nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [$block findBTerm [get_full_name $source]]
      if {$port ne "NULL"} {
        lappend clock_nets [$port getNet]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(CLOCK_TRUNK_BLOCKS)} continue
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {![$pin isInputSignal] || $net eq "NULL" || $net ni $clock_nets} continue
      lappend detached [list $pin [$net getName]]
      $pin disconnect
    }
  }
  puts "clock: [llength $detached] block clock pins detached"
  return $detached
}

# the tree builder balances a gated branch by the arrival at its registers and finds none at the registers of a
# generated clock (CTS-0179), so it padded the divider's gate with delay buffers as long as the whole tree. generated
# clocks are therefore removed while the tree is built, and their registers are treated as the clk sinks they are.
proc remove_generated_clocks {} {
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      puts "clock: [get_full_name $clock] removed while the tree is built"
      delete_generated_clock $clock
    }
  }
}

# a clock gate far from its registers drives a long wire to the root of its own tree, which makes them late against
# the other branches (the divider's gate stood in the central channel next to the clock port, 82 um from its
# registers). gates further than reach_um from the middle of their sinks are moved there.
proc move_gates_to_sinks {reach_um report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $report w]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match {ICG*} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set sum_x 0.0
    set sum_y 0.0
    set sinks 0
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      lassign [pin_location $pin] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr sinks
    }
    if {!$sinks} continue
    set x [expr {$sum_x / $sinks}]
    set y [expr {$sum_y / $sinks}]
    set box [$inst getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
    if {$distance <= $reach_um} continue
    $inst setLocation [expr {int($x - [$box getDX] / 2)}] [expr {int($y - [$box getDY] / 2)}]
    puts $channel "[$inst getName]: [format %.1f $distance] um from its $sinks sinks, moved to them"
    incr moved
  }
  puts $channel "$moved clock gates moved"
  close $channel
  puts "clock: $moved clock gates moved to the middle of their registers"
}

# insertion inside each hardened block from its timing view at one corner, in ps: {master {min max}}
proc block_clock_insertion {corner} {
  set found {}
  set libraries [dict get {slow MACRO_LIBS typical MACRO_TYPICAL_LIBS fast MACRO_FAST_LIBS} $corner]
  foreach library $::env($libraries) {
    set channel [open $library]
    set text [read $channel]
    close $channel
    if {![regexp {cell \("?([^")]+)"?\)} $text -> master]} continue
    set pattern {SIDE_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)}
    if {![regexp [string map {SIDE min} $pattern] $text -> lowest]} continue
    if {![regexp [string map {SIDE max} $pattern] $text -> highest]} continue
    dict set found $master [list $lowest $highest]
  }
  return $found
}

# one clock buffer at a point given in dbu, driven from a net; returns the buffer
proc place_clock_buffer {master name input_net x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  $buffer setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# buffers every step_um or less along a straight run from one point to another, the last one at the end; returns the
# last buffer
proc clock_run {master prefix input_net from to step_um} {
  upvar #0 ::clock_trunk_count count
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  set steps [expr {max(1, int(ceil($length / $step_um)))}]
  set net $input_net
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
    set y [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]
    set buffer [place_clock_buffer $master ${prefix}_[incr count] $net $x $y]
    set net [[$buffer findITerm Y] getNet]
  }
  return $buffer
}

# the blocks' clock pins hang on a trunk from the clock port: a stem straight down from the port's edge to the middle
# of the pins, then a branch to each column of pins. the trunk is timed so that the blocks' flops, which lie between
# their views' least and greatest insertion behind the pins, centre on the registers' mean at the slow corner. delay
# goes into the stem when the blocks are early, and ahead of the register tree when the trunk is the slower.
proc build_block_trunk {detached cell step_um match_ps report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  set source_net [$block findNet [lindex $detached 0 1]]
  set ::clock_trunk_count 0

  # middle of the pins, and the pins by column
  set columns {}
  set sum_x 0.0
  set sum_y 0.0
  foreach item $detached {
    set pin [lindex $item 0]
    lassign [pin_location $pin] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    dict lappend columns [expr {round($x / double($dbu))}] $pin
  }
  set middle [list [expr {$sum_x / [llength $detached]}] [expr {$sum_y / [llength $detached]}]]

  # stem from the core's edge next to the port, then a branch to each column
  lassign [lindex [net_driver $source_net] 1] port_x port_y
  set core [$block getCoreArea]
  set row [[[lindex [$block getRows] 0] getSite] getHeight]
  set edge_y [expr {min(max($port_y, [$core yMin] + $row), [$core yMax] - $row)}]
  set first [place_clock_buffer $master clock_trunk_0 $source_net [lindex $middle 0] $edge_y]
  set centre [clock_run $master clock_trunk [[$first findITerm Y] getNet] [list [lindex $middle 0] $edge_y] $middle $step_um]
  set centre_net [[$centre findITerm Y] getNet]
  dict for {column pins} $columns {
    set branch [clock_run $master clock_trunk $centre_net $middle [list [expr {$column * $dbu}] [lindex $middle 1]] $step_um]
    foreach pin $pins {
      $pin connect [[$branch findITerm Y] getNet]
    }
  }
  puts "clock: trunk of $::clock_trunk_count buffers to [llength $detached] block clock pins"

  # blocks' flops against the registers' mean
  set inside [block_clock_insertion slow]
  set stem_delays 0
  set root_delays 0
  for {set round 0} {$round < 16} {incr round} {
    lassign [block_offsets $detached $inside] mean offsets miss
    if {abs($miss) <= $match_ps} break
    if {$miss < 0} {
      lassign [pin_location [$centre findITerm A]] x y
      insert_buffer -buffer_cell $cell -load_pins [get_pins [$centre getName]/A] \
        -buffer_name clock_trunk_delay_$stem_delays -net_name clock_trunk_delay_net_$stem_delays \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      incr stem_delays
    } else {
      set loads {}
      foreach pin [$source_net getITerms] {
        if {[$pin isInputSignal] && [$pin getInst] ne $first} {
          lappend loads [get_pins [$pin getName]]
        }
      }
      lassign [pin_location [$first findITerm A]] x y
      insert_buffer -buffer_cell $cell -load_pins $loads \
        -buffer_name clock_root_delay_$root_delays -net_name clock_root_delay_net_$root_delays \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      incr root_delays
    }
  }
  lassign [block_offsets $detached $inside] mean offsets miss

  set channel [open $report w]
  puts $channel "register mean [format %.1f $mean] ps (slow); blocks' flops aimed at it, within $match_ps ps"
  foreach item $detached offset $offsets {
    set pin [lindex $item 0]
    lassign [dict get $inside [[[$pin getInst] getMaster] getName]] lowest highest
    puts $channel "[format %-24s [$pin getName]] pin [format %6.1f [clock_arrival [$pin getName] slow]] ps,\
      inside [format %.1f $lowest] to [format %.1f $highest] ps, middle [format %+6.1f $offset] ps from the mean"
  }
  puts $channel "trunk: $::clock_trunk_count buffers, $stem_delays delay buffers in the stem,\
    $root_delays ahead of the register tree ($cell)"
  close $channel
  puts "clock: blocks' flops [format %+.1f $miss] ps from the register mean, $stem_delays stem and $root_delays root delay buffers"
}

# register mean at the slow corner, and for each block pin the middle of its flops against that mean
proc block_offsets {detached inside} {
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk slow]
  set offsets {}
  foreach item $detached {
    set pin [lindex $item 0]
    lassign [dict get $inside [[[$pin getInst] getMaster] getName]] lowest highest
    lappend offsets [expr {[clock_arrival [$pin getName] slow] + ($lowest + $highest) / 2.0 - $mean}]
  }
  return [list $mean $offsets [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]]
}

proc pin_location {pin} {
  lassign [$pin getAvgXY] found x y
  if {!$found} {
    set box [[$pin getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# latency of a rising clock at a pin, midway between early and late, at one corner, in ps
proc clock_arrival {pin_name corner} {
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk $corner]} {
    return ""
  }
  return [expr {[sta::time_sta_ui [dict get $times clk $corner]]}]
}

# nets of the tree below a root net, through buffers and inverters only, so no gated branch
proc tree_nets {root} {
  set nets [list $root]
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal] && [[$pin getMTerm] getSigType] ne "CLOCK"} continue
      set inst [$pin getInst]
      if {![string match {BUF*} [[$inst getMaster] getName]] && ![string match {CKINV*} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ne $net} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# the driving pin of a net, its place, and whether it is a port
proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [list [$pin getName] [pin_location $pin] 0]
    }
  }
  foreach port [$net getBTerms] {
    lassign [$port getFirstPinLocation] found x y
    return [list [$port getName] [list $x $y] 1]
  }
  return ""
}

# each ram clock pin gets a buffer of its own beside it, fed from the tree net whose arrival puts the pin the chosen
# offset ahead of the registers' mean (slow corner); the choice is measured and corrected a few times, since the
# wire to the buffer is long and its delay is hard to guess
proc hang_ram_clocks {detached early_ps reach_um report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk slow]
  set candidates {}
  foreach root [lsort -unique [lmap item $detached {lindex $item 1}]] {
    foreach net [tree_nets [$block findNet $root]] {
      lassign [net_driver $net] driver location is_port
      if {$driver eq ""} continue
      set arrival [expr {$is_port ? 0.0 : [clock_arrival $driver slow]}]
      if {$arrival eq ""} continue
      lappend candidates [list $net $arrival {*}$location]
    }
  }
  puts "clock: register mean [format %.1f $mean] ps at the slow corner, [llength $candidates] tree nets"

  # buffers beside the pins
  set master [[ord::get_db] findMaster $::env(RAM_CLOCK_BUFFER)]
  set buffers {}
  set index 0
  foreach item $detached {
    set pin [lindex $item 0]
    lassign [pin_location $pin] x y
    set box [[$pin getInst] getBBox]
    set clearance [expr {int(($::env(MACRO_HALO) + 1.0) * $dbu)}]
    if {$x - [$box xMin] < [$box xMax] - $x} {
      set x [expr {[$box xMin] - $clearance - [$master getWidth]}]
    } else {
      set x [expr {[$box xMax] + $clearance}]
    }
    set buffer [odb::dbInst_create $block $master ram_clock_buffer_$index]
    set net [odb::dbNet_create $block ram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend buffers [list $pin $buffer $x $y [expr {$mean - $early_ps - 20.0}]]
    incr index
  }

  # about 0.3 ps a micron of clock wire into the buffer, from m5's resistance and capacitance
  set ::wire_ps_per_um 0.3
  for {set round 0} {$round < 8} {incr round} {
    set chosen {}
    foreach item $buffers {
      lassign $item pin buffer x y target
      set best ""
      set best_cost 1e30
      foreach candidate $candidates {
        lassign $candidate net arrival net_x net_y
        set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
        if {$distance > $reach_um} continue
        set cost [expr {abs($arrival + $::wire_ps_per_um * $distance - $target) + 0.02 * $distance}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $net $arrival]
        }
      }
      if {$best eq ""} {
        utl::error FLW 20 "no tree net within $reach_um um of [$pin getName]"
      }
      set input [$buffer findITerm A]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect [lindex $best 0]
      lappend chosen [lindex $best 1]
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max

    # move each target by the miss just measured
    set settled 1
    set next {}
    foreach item $buffers source $chosen {
      lassign $item pin buffer x y target
      set arrival [clock_arrival [$pin getName] slow]
      if {$arrival eq ""} {
        utl::error FLW 21 "no clock arrives at [$pin getName]"
      }
      set miss [expr {$arrival - ($mean - $early_ps)}]
      if {$arrival > $mean || $arrival < $mean - 2 * $early_ps} {
        set settled 0
      }
      lappend next [list $pin $buffer $x $y [expr {$target - $miss}]]
    }
    set buffers $next
    if {$settled} break
  }

  # a pin still late moves to an earlier net, and a pin too early gets delay buffers ahead of its own
  foreach item $buffers {
    lassign $item pin buffer x y target
    set offset [expr {[clock_arrival [$pin getName] slow] - $mean}]
    if {$offset <= 0} continue
    set input [$buffer findITerm A]
    set source [clock_arrival [lindex [net_driver [$input getNet]] 0] slow]
    set best ""
    foreach candidate $candidates {
      lassign $candidate net arrival net_x net_y
      set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
      if {$distance > $reach_um || $arrival > $source - $offset - $early_ps} continue
      if {$best eq "" || $arrival > [lindex $best 1]} {
        set best [list $net $arrival]
      }
    }
    if {$best ne ""} {
      $input disconnect
      $input connect [lindex $best 0]
    }
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set index 0
  foreach item $buffers {
    lassign $item pin buffer x y target
    for {set step 0} {$step < 4} {incr step} {
      if {[clock_arrival [$pin getName] slow] >= $mean - 2 * $early_ps} break
      insert_buffer -buffer_cell $::env(RAM_CLOCK_DELAY) -load_pins [get_pins [$buffer getName]/A] \
        -buffer_name ram_clock_delay_$index -net_name ram_clock_delay_net_$index \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      incr index
      estimate_parasitics -placement
      sta::worst_slack_cmd max
    }
  }

  set channel [open $report w]
  puts $channel "register mean [format %.1f $mean] ps (slow), ram clock pins aimed at $early_ps ps ahead"
  set worst_early 0.0
  set worst_late -1e30
  foreach item $buffers {
    set pin [lindex $item 0]
    set name [$pin getName]
    set offset [expr {[clock_arrival $name slow] - $mean}]
    set worst_early [expr {min($worst_early, $offset)}]
    set worst_late [expr {max($worst_late, $offset)}]
    set source [[[[lindex $item 1] findITerm A] getNet] getName]
    puts $channel "[format %-40s $name] [format %+7.1f $offset] ps, buffer on $source"
  }
  puts $channel "ram offset from the register mean: [format %+.1f $worst_early] to [format %+.1f $worst_late] ps"
  close $channel
  puts "clock: ram offsets [format %+.1f $worst_early] to [format %+.1f $worst_late] ps against the register mean"
}

# ram inputs short of hold at the fast corner get one delay cell each, where setup can afford it
proc ram_delay_cells {cell delay_ps setup_slack report} {
  set inserted 0
  set skipped {}
  set index 0
  foreach inst [ram_instances] {
    foreach pin [$inst getITerms] {
      if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
      if {[[$pin getMTerm] getName] in {clk rclk wclk}} continue
      set name [$pin getName]
      set hold [get_property [get_pins $name] slack_min]
      if {$hold >= 0} continue
      set setup [dict get $setup_slack $name]
      if {$setup < $delay_ps + 10} {
        lappend skipped "$name hold [format %.1f $hold] setup [format %.1f $setup]"
        continue
      }
      lassign [pin_location $pin] x y
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -buffer_name ram_hold_$index \
        -net_name ram_hold_net_$index -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      incr index
      incr inserted
    }
  }
  set channel [open $report w]
  puts $channel "$inserted delay cells ($cell) on ram inputs"
  puts $channel "[llength $skipped] ram inputs short of hold left to repair, setup too tight for the cell:"
  foreach line $skipped {
    puts $channel "  $line"
  }
  close $channel
  puts "clock: $inserted delay cells on ram inputs, [llength $skipped] left to hold repair"
}

# setup slack of every ram input, in ps, read in the functional mode
proc ram_setup_slack {} {
  set slack {}
  foreach inst [ram_instances] {
    foreach pin [$inst getITerms] {
      if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
      set name [$pin getName]
      if {[[$pin getMTerm] getName] in {clk rclk wclk}} continue
      dict set slack $name [get_property [get_pins $name] slack_max]
    }
  }
  return $slack
}

# insertion and skew at one corner: every register and ram clock pin of the clk tree; hardened blocks' clock pins are
# left to block_clock_figures, since their flops lie a view's insertion behind them
proc clock_figures {corner} {
  sta::worst_slack_cmd max
  set inside [block_clock_insertion $corner]
  set times {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[dict exists $inside [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set name [get_full_name $pin]
    set arrival [clock_arrival $name $corner]
    if {$arrival ne ""} {
      lappend times $arrival
    }
  }
  set lowest [tcl::mathfunc::min {*}$times]
  set highest [tcl::mathfunc::max {*}$times]
  return [list [llength $times] $lowest $highest [expr {$highest - $lowest}]]
}

# hardened blocks' clock pins at one corner: how many, their arrival, and their flops' by the views' insertion
proc block_clock_figures {corner} {
  set inside [block_clock_insertion $corner]
  set pins {}
  set flops {}
  foreach pin [sta::all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![dict exists $inside $master]} continue
    set arrival [clock_arrival [get_full_name $pin] $corner]
    if {$arrival eq ""} continue
    lassign [dict get $inside $master] lowest highest
    lappend pins $arrival
    lappend flops [expr {$arrival + $lowest}] [expr {$arrival + $highest}]
  }
  if {![llength $pins]} {
    return {0 0 0 0 0}
  }
  return [list [llength $pins] [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] \
    [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops]]
}

# clock gates whose enable misses setup are clocked later by a chain of delay cells on their clock pin, since the tree
# clocks every gate ahead of its registers by the depth of the tree below it; the registers behind such a gate move
# later by as much, and timing repair then sees both sides
proc delay_late_gates {cell step_ps most_ps report} {
  set channel [open $report w]
  set delayed 0
  set index 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match {ICG*} [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    # the divider's gate keeps the lite_clk registers on the mean; its enable is repaired on the data side
    if {[info exists ::env(DIVIDER_GATE)] && $name eq $::env(DIVIDER_GATE)} continue
    set slack [get_property [get_pins $name/ENA] slack_max]
    if {$slack >= 0} continue
    set steps [expr {min(int(ceil((10.0 - $slack) / $step_ps)), int($most_ps / $step_ps))}]
    lassign [pin_location [$inst findITerm CLK]] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    for {set step 0} {$step < $steps} {incr step} {
      insert_buffer -buffer_cell $cell -load_pins [get_pins $name/CLK] -buffer_name gate_delay_$index \
        -net_name gate_delay_net_$index -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      incr index
    }
    puts $channel "$name: enable slack [format %.1f $slack] ps, $steps delay cells"
    incr delayed
  }
  puts $channel "$delayed gates delayed with $index cells of $cell"
  close $channel
  puts "clock: $delayed clock gates clocked later by $index delay cells"
}

proc size_clock_gates {cell} {
  set master [[ord::get_db] findMaster $cell]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {ICGx1_*} [[$inst getMaster] getName]]} {
      $inst swapMaster $master
      incr count
    }
  }
  puts "clock: $count clock gates sized to $cell"
}

# leaf buffers whose registers the tree clocks well ahead of the register mean get delay cells on their input: without
# latency balancing the registers outside clock gates come about 110 ps early, and the port budgets and the slices'
# trunk count from the mean. a leaf that also clocks a gate is left alone, since its gated registers come late (in a
# trial, delaying those leaves too put the latest register at 630 ps); the rams and blocks follow the new mean
proc delay_early_leaves {cell below_ps step_ps most_ps report} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk slow]
  set target [expr {$mean - $below_ps}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set channel [open $report w]
  puts $channel "register mean [format %.1f $mean] ps (slow), leaves aimed at [format %.1f $target] ps"
  set delayed 0
  set index 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match {clkbuf_leaf_*} [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set arrivals {}
    set gates 0
    foreach load [[$output getNet] getITerms] {
      if {$load eq $output || ![[[$load getInst] getMaster] isSequential]} continue
      if {[string match {ICG*} [[[$load getInst] getMaster] getName]]} {
        incr gates
      }
      set arrival [clock_arrival [$load getName] slow]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    if {![llength $arrivals] || $gates} continue
    set arrival [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    set steps [expr {min(int(round(($target - $arrival) / $step_ps)), int($most_ps / $step_ps))}]
    if {$steps < 1} continue
    set name [$inst getName]
    lassign [pin_location [$inst findITerm A]] x y
    for {set step 0} {$step < $steps} {incr step} {
      insert_buffer -buffer_cell $cell -load_pins [get_pins $name/A] -buffer_name leaf_delay_$index \
        -net_name leaf_delay_net_$index -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      incr index
    }
    puts $channel "$name: [llength $arrivals] registers at [format %.1f $arrival] ps, $steps delay cells"
    incr delayed
  }
  puts $channel "$delayed leaves delayed with $index cells of $cell"
  close $channel
  puts "clock: $delayed early leaves clocked later by $index delay cells"
}

# the divider's gate is fed from the tree net whose arrival puts the lite_clk registers on the register mean, as the
# port budgets of the register port count from the clk registers' mean and not from the lite_clk ones. a buffer beside
# the gate takes the chosen net, and the choice is measured and corrected a few times (slow corner)
proc hang_divider_gate {gate reach_um report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $gate]
  if {$inst eq "NULL"} {
    utl::error FLW 22 "no divider gate $gate"
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  sta::worst_slack_cmd max

  # registers behind the gate
  set sinks {}
  foreach net [tree_nets [[$inst findITerm GCLK] getNet]] {
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal] && [[[$pin getInst] getMaster] isSequential]} {
        lappend sinks [$pin getName]
      }
    }
  }
  if {![llength $sinks]} {
    utl::error FLW 23 "no registers behind $gate"
  }

  # tree nets of clk, the gate's own branch aside
  set root [[$block findBTerm clk] getNet]
  set candidates {}
  foreach net [tree_nets $root] {
    lassign [net_driver $net] driver location is_port
    if {$driver eq ""} continue
    set arrival [expr {$is_port ? 0.0 : [clock_arrival $driver slow]}]
    if {$arrival eq ""} continue
    lappend candidates [list $net $arrival {*}$location]
  }

  # buffer beside the gate
  set clock_pin [$inst findITerm CLK]
  set old_net [$clock_pin getNet]
  lassign [pin_location $clock_pin] x y
  set master [[ord::get_db] findMaster $::env(RAM_CLOCK_BUFFER)]
  set buffer [odb::dbInst_create $block $master divider_clock_buffer]
  set net [odb::dbNet_create $block divider_clock]
  $net setSigType CLOCK
  $clock_pin disconnect
  $clock_pin connect $net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$x - [$master getWidth]}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $old_net
  estimate_parasitics -placement
  sta::worst_slack_cmd max

  set ::wire_ps_per_um 0.3
  set channel [open $report w]
  for {set round 0} {$round < 6} {incr round} {
    set mean [mean_clock_arrival clk slow]
    set arrivals [lmap pin $sinks { clock_arrival $pin slow }]
    set lite [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    set miss [expr {$lite - $mean}]
    set source_net [[$buffer findITerm A] getNet]
    lassign [net_driver $source_net] driver location is_port
    set source [expr {$is_port ? 0.0 : [clock_arrival $driver slow]}]
    puts $channel "round $round: register mean [format %.1f $mean] ps, [llength $sinks] lite_clk registers at\
      [format %.1f $lite] ps ([format %+.1f $miss]), gate fed from [$source_net getName] at [format %.1f $source] ps"
    if {$miss <= 5.0 && $miss > -10.0} break
    # the latest net that is not expected late; delay cells make up the rest
    set target [expr {$source - $miss}]
    set best ""
    set best_arrival -1e30
    foreach candidate $candidates {
      lassign $candidate candidate_net arrival net_x net_y
      set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
      if {$distance > $reach_um} continue
      set expected [expr {$arrival + $::wire_ps_per_um * $distance}]
      if {$expected > $target + 5.0} continue
      if {$expected > $best_arrival} {
        set best_arrival $expected
        set best $candidate_net
      }
    }
    if {$best eq "" || $best eq $source_net} break
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $best
    estimate_parasitics -placement
    sta::worst_slack_cmd max
  }

  # the tree's levels stand about 70 ps apart, so an early feed is brought up to the mean with delay cells
  set delays 0
  for {set step 0} {$step < 6} {incr step} {
    set mean [mean_clock_arrival clk slow]
    set arrivals [lmap pin $sinks { clock_arrival $pin slow }]
    set miss [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals]) - $mean}]
    if {$miss > -10.0} break
    insert_buffer -buffer_cell $::env(RAM_CLOCK_DELAY) -load_pins [get_pins [$buffer getName]/A] \
      -buffer_name divider_clock_delay_$step -net_name divider_clock_delay_net_$step \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr delays
    estimate_parasitics -placement
    sta::worst_slack_cmd max
  }
  set mean [mean_clock_arrival clk slow]
  set arrivals [lmap pin $sinks { clock_arrival $pin slow }]
  set miss [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals]) - $mean}]
  puts $channel "lite_clk registers [format %+.1f $miss] ps from the register mean, fed from\
    [[[$buffer findITerm A] getNet] getName] through $delays delay cells"
  close $channel
  puts "clock: divider gate fed for the lite_clk registers at [format %+.1f $miss] ps against the register mean"
}

# registers on the paths of the ports, the clk domain only: sign-off holds each within 30 ps of the register mean,
# and their port budgets count from that mean
proc port_registers {excluded} {
  set registers {}
  foreach port [[ord::get_db_block] getBTerms] {
    set skip 0
    foreach pattern $excluded {
      if {[string match $pattern [$port getName]]} {
        set skip 1
      }
    }
    if {$skip || [$port getNet] eq "NULL"} continue

    # through logic, forward from an input and backward from an output, to the first registers
    set forward [expr {[$port getIoType] eq "INPUT"}]
    set nets [list [$port getNet]]
    set seen [dict create [[$port getNet] getName] 1]
    for {set level 0} {$level < 16 && [llength $nets]} {incr level} {
      set next {}
      foreach net $nets {
        foreach pin [$net getITerms] {
          if {$forward ? ![$pin isInputSignal] : ![$pin isOutputSignal]} continue
          set inst [$pin getInst]
          set master [$inst getMaster]
          if {[$master isBlock] || [string match {ICG*} [$master getName]]} continue
          if {[$master isSequential]} {
            foreach clock_pin [$inst getITerms] {
              if {[[$clock_pin getMTerm] getSigType] eq "CLOCK" && [$clock_pin isInputSignal]} {
                dict set registers [$clock_pin getName] $clock_pin
              }
            }
            continue
          }
          foreach other [$inst getITerms] {
            if {$forward ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
            set other_net [$other getNet]
            if {$other_net eq "NULL" || [dict exists $seen [$other_net getName]]} continue
            dict set seen [$other_net getName] 1
            lappend next $other_net
          }
        }
      }
      set nets $next
    }
  }
  return $registers
}

# port registers off the register mean leave their leaf in groups, one group a leaf and direction. a group gets a
# buffer of its own beside it, fed from the tree net whose arrival puts it on the mean (slow corner), measured and
# corrected a few times like the rams' feeds; an early group behind a clock gate gets delay cells on its pins instead,
# and a late one there is left and reported
proc hang_port_registers {excluded tolerance_ps reach_um report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set mean [mean_clock_arrival clk slow]
  set root [[$block findBTerm clk] getNet]
  set tree [tree_nets $root]
  set candidates {}
  foreach net $tree {
    lassign [net_driver $net] driver location is_port
    if {$driver eq ""} continue
    set arrival [expr {$is_port ? 0.0 : [clock_arrival $driver slow]}]
    if {$arrival eq ""} continue
    lappend candidates [list $net $arrival {*}$location]
  }
  set channel [open $report w]

  # groups by leaf and direction
  set groups {}
  set checked 0
  dict for {name pin} [port_registers $excluded] {
    set arrival [clock_arrival $name slow]
    if {$arrival eq ""} continue
    incr checked
    set offset [expr {$arrival - $mean}]
    if {abs($offset) <= $tolerance_ps} continue
    set key [list [[$pin getNet] getName] [expr {$offset < 0 ? "early" : "late"}]]
    dict lappend groups $key $pin
  }
  puts $channel "register mean [format %.1f $mean] ps (slow), $checked port registers, [dict size $groups] groups\
    more than $tolerance_ps ps off"

  # a buffer for each group on the ungated tree, delay cells for early gated groups
  set master [[ord::get_db] findMaster $::env(PORT_CLOCK_BUFFER)]
  set buffers {}
  set gated {}
  set delays 0
  set index 0
  dict for {key pins} $groups {
    lassign $key net_name direction
    set x 0
    set y 0
    foreach pin $pins {
      lassign [pin_location $pin] pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]
    set net [$block findNet $net_name]
    if {[lsearch -exact $tree $net] < 0} {
      if {$direction eq "late"} {
        puts $channel "$net_name: [llength $pins] late registers behind a clock gate, left"
        continue
      }
      lappend gated [list $net_name $pins $x $y]
      continue
    }
    set buffer [odb::dbInst_create $block $master port_clock_buffer_$index]
    set group_net [odb::dbNet_create $block port_clock_$index]
    $group_net setSigType CLOCK
    [$buffer findITerm Y] connect $group_net
    foreach pin $pins {
      $pin disconnect
      $pin connect $group_net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend buffers [list $buffer $pins $x $y $mean]
    incr index
  }

  # feeds chosen by expected arrival, then moved by the miss just measured
  set ::wire_ps_per_um 0.3
  for {set round 0} {$round < 6} {incr round} {
    foreach item $buffers {
      lassign $item buffer pins x y target
      set best ""
      set best_cost 1e30
      foreach candidate $candidates {
        lassign $candidate net arrival net_x net_y
        set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
        if {$distance > $reach_um} continue
        set cost [expr {abs($arrival + $::wire_ps_per_um * $distance + 20.0 - $target) + 0.02 * $distance}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best $net
        }
      }
      if {$best eq ""} {
        utl::error FLW 24 "no tree net within $reach_um um of [$buffer getName]"
      }
      set input [$buffer findITerm A]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $best
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set mean [mean_clock_arrival clk slow]
    set settled 1
    set next {}
    foreach item $buffers {
      lassign $item buffer pins x y target
      set arrivals [lmap pin $pins { clock_arrival [$pin getName] slow }]
      set miss [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals]) - $mean}]
      if {abs($miss) > $tolerance_ps / 2.0} {
        set settled 0
      }
      lappend next [list $buffer $pins $x $y [expr {$target - $miss}]]
    }
    set buffers $next
    if {$settled} break
  }

  # an early feed is brought up to the mean with delay cells
  foreach item $buffers {
    lassign $item buffer pins x y target
    for {set step 0} {$step < 4} {incr step} {
      set arrivals [lmap pin $pins { clock_arrival [$pin getName] slow }]
      set miss [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals]) - $mean}]
      if {$miss > -$tolerance_ps / 2.0} break
      insert_buffer -buffer_cell $::env(RAM_CLOCK_DELAY) -load_pins [get_pins [$buffer getName]/A] \
        -buffer_name port_clock_delay_$delays -net_name port_clock_delay_net_$delays \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      incr delays
      estimate_parasitics -placement
      sta::worst_slack_cmd max
    }
  }

  # early groups behind clock gates
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  foreach item $gated {
    lassign $item net_name pins x y
    set loads {}
    foreach pin $pins {
      lappend loads {*}[get_pins [$pin getName]]
    }
    set offset [expr {[clock_arrival [$pin getName] slow] - $mean}]
    set steps [expr {min(4, int(round(-$offset / $::env(GATE_DELAY_STEP_PS))))}]
    for {set step 0} {$step < $steps} {incr step} {
      insert_buffer -buffer_cell $::env(GATE_DELAY_CELL) -load_pins $loads \
        -buffer_name port_clock_delay_$delays -net_name port_clock_delay_net_$delays \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      incr delays
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    puts $channel "$net_name: [llength $pins] early registers behind a clock gate at [format %+.1f $offset] ps,\
      $steps delay cells"
  }

  # result
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set mean [mean_clock_arrival clk slow]
  set worst_early 0.0
  set worst_late 0.0
  set over 0
  dict for {name pin} [port_registers $excluded] {
    set arrival [clock_arrival $name slow]
    if {$arrival eq ""} continue
    set offset [expr {$arrival - $mean}]
    set worst_early [expr {min($worst_early, $offset)}]
    set worst_late [expr {max($worst_late, $offset)}]
    if {abs($offset) > $tolerance_ps} {
      incr over
      puts $channel "[format %-60s $name] [format %+7.1f $offset] ps"
    }
  }
  puts $channel "[llength $buffers] group buffers, $delays delay cells; port registers [format %+.1f $worst_early] to\
    [format %+.1f $worst_late] ps from the register mean, $over more than $tolerance_ps ps off"
  close $channel
  puts "clock: port registers [format %+.1f $worst_early] to [format %+.1f $worst_late] ps from the register mean,\
    $over more than $tolerance_ps ps off"
}
