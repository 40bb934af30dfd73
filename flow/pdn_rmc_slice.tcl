add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# the m5 straps keep clear of the rams' signal pin edges. a strap over a ram's m4 supply bars is joined to them by a
# via at the bar's end, 48 nm inside the edge where the ram's signal pins are: on the tag ram, a strap 72 nm inside
# its edge put such vias 37 nm from the router's wire ends on 33 of its pins in each of two builds, against the
# deck's 40 nm (M4.S.2, found by the top's DRC inside the slices). the offset is the first from the wanted one, in
# steps of one m4 track, whose straps stay 0.3 um from every edge with signal pins
proc m5_strap_offset {wanted} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_x [$block dbuToMicrons [$core xMin]]
  set edges {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set xs {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      set box [$iterm getBBox]
      lappend xs [$block dbuToMicrons [$box xMin]] [$block dbuToMicrons [$box xMax]]
    }
    if {[llength $xs]} {
      set xs [lsort -real $xs]
      lappend edges [list [lindex $xs 0] [lindex $xs end]]
    }
  }
  set pitch 5.4
  set span [expr {0.12 + 0.072 + 0.12}]
  set clear 0.3
  for {set step 0} {$step < 112} {incr step} {
    set offset [expr {$wanted + 0.048 * $step}]
    set fits 1
    foreach edge $edges {
      lassign $edge low high
      set first [expr {int(floor(($low - $clear - $span - $core_x - $offset) / $pitch))}]
      for {set k $first} {$k <= $first + int(ceil(($high - $low + 2 * $clear + $span) / $pitch)) + 1} {incr k} {
        set strap [expr {$core_x + $offset + $k * $pitch}]
        if {$strap + $span > $low - $clear && $strap < $high + $clear} {
          set fits 0
        }
      }
    }
    if {$fits} {
      puts "pdn: m5 straps at offset [format %.3f $offset] um, clear of the signal pins of [llength $edges] blocks"
      return $offset
    }
  }
  utl::error FLW 45 "no m5 strap offset keeps clear of the blocks' signal pins"
}

# rails on m1 and m2, straps on m5 and m6; the m6 straps are the slice's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset [m5_strap_offset 0.3]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ram supply pins are m4 bars across the macro, reached from the m5 straps above them
set halo $::env(MACRO_HALO)
define_pdn_grid -name rams -voltage_domains CORE -macro -cells fakeram_256x128 -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid rams -layers {M4 M5}
