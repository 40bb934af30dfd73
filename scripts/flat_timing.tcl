# from the project's root: sta -no_splash -exit scripts/flat_timing.tcl

# one session for each mode and corner, since a generated clock's latency mixes corners loaded together
if {![info exists ::env(FLAT_MODE)]} {
  set failed 0
  # FLAT_RUNS = "func:slow ..." times some of them only
  set runs {func:slow func:fast shift:slow shift:fast bist:slow bist:fast}
  if {[info exists ::env(FLAT_RUNS)]} {
    set runs $::env(FLAT_RUNS)
  }
  foreach run $runs {
    lassign [split $run :] mode corner
    set log build/checks/flat_timing/$mode.$corner.log
    file mkdir [file dirname $log]
    set ::env(FLAT_MODE) $mode
    set ::env(FLAT_CORNER) $corner
    set code [catch {exec timeout 3600 sta -no_splash -threads 1 -exit [info script] >& $log}]
    set text [read [set channel [open $log]]]
    close $channel
    foreach line [split $text \n] {
      if {[string match "FAIL *" $line]} {
        puts $line
      }
    }
    if {![regexp -line {^FLAT (\S+) (\S+) setup_wns (\S+) setup_tns (\S+) hold_wns (\S+) hold_tns (\S+)$} $text \
        -> - - setup_wns setup_tns hold_wns hold_tns]} {
      puts "FAIL $mode $corner: no slack figures (exit status [expr {$code ? "non-zero" : 0}], log $log)"
      incr failed
      continue
    }
    set verdict PASS
    foreach figure [list $setup_wns $hold_wns] {
      if {![string is double -strict $figure] || $figure < 0} {
        set verdict FAIL
      }
    }
    if {$verdict eq "FAIL"} {
      incr failed
    }
    puts [format "%s %-5s %-4s setup WNS %8s TNS %10s  hold WNS %8s TNS %10s (ps)" $verdict $mode $corner \
      $setup_wns $setup_tns $hold_wns $hold_tns]
  }
  puts [expr {$failed ? "FAIL flat_timing" : "PASS flat_timing"}]
  exit [expr {$failed ? 1 : 0}]
}

source [file join [file dirname [info script]] flat_load.tcl]

report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1

# no endpoint gives an infinite slack, which is no figure
foreach min_max {-max -min} {
  if {abs([worst_slack $min_max]) > 1e9} {
    puts "FAIL $mode $corner: no constrained path for [expr {$min_max eq "-max" ? "setup" : "hold"}]"
    exit 1
  }
}
puts [format "FLAT %s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" $mode $corner \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
