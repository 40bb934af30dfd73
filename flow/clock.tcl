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

# insertion and skew at one corner: every register and ram clock pin of the clk tree
proc clock_figures {corner} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin [sta::all_registers -clock_pins] {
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
