proc env_or {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# the level's parasitics: sign-off's extraction of the corner, else the flow's
proc parasitics {level corner} {
  set name FLAT_SPEF_[string toupper [expr {$level eq "rmc_slice" ? "slice" : "top"}]]
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  foreach file [list build/signoff/$level/parasitics/$corner.spef build/$level/final.spef] {
    if {[file exists $file]} {
      return $file
    }
  }
  return build/$level/final.spef
}

# FLAT_TOP, FLAT_SLICE, FLAT_SPEF_TOP and FLAT_SPEF_SLICE name other inputs, and none for a SPEF times without one
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top [env_or FLAT_TOP build/nikau_rmc/final.v]
set slice [env_or FLAT_SLICE build/rmc_slice/final.v]
set top_spef [parasitics nikau_rmc $corner]
set slice_spef [parasitics rmc_slice $corner]

# inputs
set lib_dir [env_or FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
set corner_libs [dict get {slow SS fast FF} $corner]
set libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE} {
    lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_libs}_nldm_211120.lib.gz
  }
  lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner_libs}_nldm_220122.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_libs}_nldm_220123.lib
}
foreach ram {fakeram_256x128 fakeregfile_128x64 fakeram7_64x256} {
  lappend libs $lib_dir/$ram.lib
}
set missing {}
foreach file [concat $libs [list $top $slice constraints/nikau_rmc.sdc]] {
  if {![file exists $file]} {
    lappend missing $file
  }
}
foreach file [list $top_spef $slice_spef] {
  if {$file ne "none" && ![file exists $file]} {
    lappend missing "$file (parasitics)"
  }
}
if {[llength $missing]} {
  puts "FAIL $mode $corner: missing [join $missing {, }]"
  exit 1
}

foreach lib $libs {
  read_liberty $lib
}
read_verilog $top
read_verilog $slice
link_design nikau_rmc
set blocks [get_cells -filter "ref_name == rmc_slice" *]
if {[llength $blocks] != 4} {
  puts "FAIL $mode $corner: [llength $blocks] instances of rmc_slice in $top"
  exit 1
}

# parasitics of both levels
if {$top_spef ne "none"} {
  read_spef $top_spef
}
if {$slice_spef ne "none"} {
  foreach block $blocks {
    read_spef -path [get_full_name $block] $slice_spef
  }
}

# every driver with a load annotated, as in sign-off's extraction; the tree's dummy loads and tied block outputs
# drive no net, so nothing can annotate them
if {$top_spef ne "none" && $slice_spef ne "none"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    puts "FAIL $mode $corner: no annotation report after reading $top_spef and $slice_spef"
    exit 1
  }
  set loaded {}
  foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    if {$pin eq "" || ($net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0)} {
      lappend loaded $name
    }
  }
  puts "annotation: $listed unannotated drivers, [llength $loaded] of them with loads"
  if {[llength $loaded] > 0} {
    puts "FAIL $mode $corner: [llength $loaded] drivers with loads unannotated after reading $top_spef and $slice_spef, first [lrange $loaded 0 4]"
    exit 1
  }
}
if {$top_spef eq "none" || $slice_spef eq "none"} {
  puts "note: parasitics of the top $top_spef, of the slices $slice_spef"
}

# constraints of the mode, clocks propagated
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc constraints/nikau_rmc.sdc

# the top's constraints derate only its own typical-only rams, so the slices' tag and data rams get the slice's
set slice_rams [get_cells -hierarchical -filter "ref_name == fakeram_256x128" *]
if {[llength $slice_rams] != 20} {
  puts "FAIL $mode $corner: [llength $slice_rams] instances of fakeram_256x128, 20 expected"
  exit 1
}
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x128]
set_propagated_clock [all_clocks]

