source $::env(FLOW_DIR)/load.tcl

set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)

# outputs that the block ties off; its timing view has no arc for them, so the level above treats them as constants
proc tied_value {net} {
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    switch -glob [$master getName] {
      TIELO* { return 0 }
      TIEHI* { return 1 }
      BUF* {
        set net [[[$driver getInst] findITerm A] getNet]
      }
      default { return "" }
    }
  }
  return ""
}

if {$corner eq "lef"} {
  read_db $out/$stage.odb
  write_abstract_lef -bloat_occupied_layers $out/views/$level.lef
  set constants [open $out/views/${level}_constants.txt w]
  foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getIoType] ne "OUTPUT"} continue
    set value [tied_value [$port getNet]]
    if {$value ne ""} {
      puts $constants "[$port getName] $value"
    }
  }
  close $constants
  exit
}

# one corner in this session, and no driving cell on the inputs; after the tree the arcs carry its insertion
load_stage $stage $corner
if {[file exists $out/$stage.spef]} {
  read_spef $out/$stage.spef
} else {
  estimate_parasitics -placement
}
set ::writing_views 1
set ::clock_tree_built [expr {$stage ne "place"}]
read_constraints func

# a load set after the parasitics is timed wrongly until they are read again
if {[file exists $out/$stage.spef]} {
  read_spef $out/$stage.spef
}
write_timing_model -library_name ${level}_$corner $out/views/${level}_$corner.lib
