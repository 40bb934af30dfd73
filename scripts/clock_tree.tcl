# from the project's root: sta -no_splash -exit scripts/clock_tree.tcl
# the specification's limits
set insertion_limit 590.0
set skew_limit 100.0

# one session for each corner, in the functional mode
if {![info exists ::env(FLAT_MODE)]} {
  set failed 0
  foreach corner {slow fast} {
    set log build/checks/clock_tree/$corner.log
    file mkdir [file dirname $log]
    set ::env(FLAT_MODE) func
    set ::env(FLAT_CORNER) $corner
    set code [catch {exec timeout 3600 sta -no_splash -threads 1 -exit [info script] >& $log}]
    set text [read [set channel [open $log]]]
    close $channel
    foreach line [split $text \n] {
      if {[regexp {^(FAIL|CLOCK|latest|earliest) } $line]} {
        puts $line
      }
    }
    if {![regexp -line {^CLOCK \S+ sinks (\d+) insertion_ps (\S+) skew_ps (\S+)$} $text -> sinks insertion skew]} {
      puts "FAIL $corner: no insertion or skew figure (exit status [expr {$code ? "non-zero" : 0}], log $log)"
      incr failed
      continue
    }
    if {$insertion > $insertion_limit} {
      puts "FAIL $corner: insertion $insertion ps over $insertion_limit"
      incr failed
    }
    if {$skew > $skew_limit} {
      puts "FAIL $corner: skew $skew ps over $skew_limit"
      incr failed
    }
  }
  puts [expr {$failed ? "FAIL clock_tree" : "PASS clock_tree"}]
  exit [expr {$failed ? 1 : 0}]
}

source [file join [file dirname [info script]] flat_load.tcl]

# every flop and RAM clock pin of both levels; clock gates are no sinks
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    dict set sinks [get_full_name $pin] $pin
  }
}
set rams [get_cells -hierarchical -filter "ref_name =~ fake*"]
if {[llength $rams] != 24} {
  puts "FAIL $corner: [llength $rams] RAMs in the assembled netlist, not 24"
  exit 1
}
foreach ram $rams {
  foreach pin [get_pins -of_objects $ram -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {clk wclk rclk}} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
}

# latest rising arrival of the clock at each sink, from the clk port's edge at time 0
set arrivals {}
set unclocked 0
dict for {name pin} $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    incr unclocked
    continue
  }
  lappend arrivals [list $arrival $name]
}
if {$unclocked || ![llength $arrivals]} {
  puts "FAIL $corner: $unclocked of [dict size $sinks] clock pins have no clock arrival"
  exit 1
}
set arrivals [lsort -real -index 0 $arrivals]
foreach item [lrange $arrivals end-4 end] {
  puts [format "latest %s %.1f ps %s" $corner {*}$item]
}
foreach item [lrange $arrivals 0 4] {
  puts [format "earliest %s %.1f ps %s" $corner {*}$item]
}
set latest [lindex $arrivals end 0]
set earliest [lindex $arrivals 0 0]
puts [format "CLOCK %s sinks %d insertion_ps %.1f skew_ps %.1f" $corner [llength $arrivals] $latest \
  [expr {$latest - $earliest}]]
