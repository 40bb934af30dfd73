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
