source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/eco_common.tcl

# setup endpoints still short after the last round: the cells on their worst paths take the same cell in a faster
# threshold flavour (L to R, R to SL). the flavours share footprint and pins, so the routed wires stay as they are and
# nothing is placed or routed again. repair_timing is not used here: on the routed database of a later round its
# size and threshold moves ended OpenROAD on signal 11 (GlobalRouter::addDirtyNet from dbInst::swapMaster). the wires
# are read from the extraction of a session of their own (flow/extract.tcl), since extracting here would drop the
# detailed router's patches from the database that this step writes
load_eco_corners eco
set reports $out/reports
foreach corner {slow typical fast} {
  read_spef -corner $corner $out/eco_vt.spef
}
set ::clock_tree_built 1
read_constraints func
foreach corner {slow typical fast} {
  read_spef -corner $corner $out/eco_vt.spef
}

proc faster_flavour {master} {
  foreach {from to} {_ASAP7_75t_L _ASAP7_75t_R _ASAP7_75t_R _ASAP7_75t_SL} {
    if {[string match *$from $master]} {
      return [string range $master 0 end-[string length $from]]$to
    }
  }
  return ""
}

proc barred {master} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

proc slack_line {when} {
  return "$when: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    [sta::endpoint_violation_count max] endpoints failing, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
}

set margin $::env(ECO_VT_MARGIN_PS)
set before [slack_line before]
set changes {}
for {set pass 0} {$pass < 20} {incr pass} {
  set swapped 0
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1 \
      -slack_max $margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [get_cells -of_objects $pin]
      set master [get_property $inst ref_name]
      set faster [faster_flavour $master]
      if {$faster eq "" || [barred $faster] || [catch {replace_cell $inst $faster}]} continue
      lappend changes "[get_full_name $inst]: $master to $faster"
      incr swapped
      break
    }
  }
  if {!$swapped} break
}

# drivers of pins still over the slew limit at any corner take a faster flavour too: the rounds' slew repair grows
# drivers by the slow corner's slew, and the route that ends a round can leave a pin a few ps over at the fast corner
set slew_changes {}
for {set pass 0} {$pass < 3} {incr pass} {
  set report [sta::redirect_string_begin]
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set drivers {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      set pin [sta::find_pin $pin_name]
      if {$pin eq "NULL" || $pin eq ""} continue
      foreach driver [driver_of [get_full_name $pin]] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_cells -of_objects $driver]
      }
    }
  }
  set swapped 0
  dict for {name inst} $drivers {
    set master [get_property $inst ref_name]
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
    set faster [faster_flavour $master]
    if {$faster eq "" || [barred $faster] || [catch {replace_cell $inst $faster}]} continue
    lappend slew_changes "$name: $master to $faster (slew)"
    incr swapped
  }
  if {!$swapped} break
}
set changes [concat $changes $slew_changes]

set channel [open $reports/eco_vt.txt w]
puts $channel "setup paths under $margin ps at the slow corner, on the extracted wires, and drivers of pins over the slew limit"
puts $channel $before
puts $channel [slack_line after]
puts $channel "[llength $changes] cells moved to a faster threshold flavour"
foreach line $changes {
  puts $channel $line
}
close $channel
puts [exec cat $reports/eco_vt.txt]
write_db $out/eco.odb
