set level $::env(LEVEL)
set out $::env(LEVEL_DIR)
set_thread_count $::env(THREADS)

proc corner_libraries {corner} {
  switch $corner {
    slow { return [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] }
    typical { return [concat $::env(TYPICAL_LIBS) $::env(MACRO_TYPICAL_LIBS)] }
    fast { return [concat $::env(FAST_LIBS) $::env(MACRO_FAST_LIBS)] }
  }
  error "no corner $corner"
}

proc read_libraries {{corner slow}} {
  # the kit's liberty has timing groups on output ports, harmless and many
  suppress_message STA 1212
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
}

proc load_stage {name {corner slow}} {
  read_libraries $corner
  read_db $::out/$name.odb
  source $::env(SET_RC)
  set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
}

# slow and fast in one session, for repair after the tree. with both loaded, OpenSTA takes a generated clock's latency
# up to its source pin from the other corner, so lite_clk came 123 ps early at the slow corner in the top's tree stage
# (s_axil_rvalid setup -129.7 ps against -7.6 ps with the slow corner alone): a stage that judges setup alone loads
# only the slow corner
proc load_stage_corners {name {corners {slow fast}}} {
  suppress_message STA 1212
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::out/$name.odb
  source $::env(SET_RC)
  set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
}

# the constraints; a name that matches nothing stops the flow
proc read_constraints {{mode ""}} {
  if {$mode ne ""} {
    set ::env(SIGNOFF_MODE) $mode
  }
  utl::teeStringBegin
  read_sdc $::env(SDC_FILE)
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -inline {\[WARNING STA-\d+\][^\n]*not found[^\n]*} $messages]
  if {[llength $unmatched]} {
    utl::error FLW 1 "constraints match nothing: [join $unmatched {; }]"
  }
  tie_block_outputs
}

# hardened blocks' tied outputs, as their views list them
proc tie_block_outputs {} {
  if {![info exists ::env(BLOCK_CONSTANTS)]} {
    return
  }
  foreach {block file} $::env(BLOCK_CONSTANTS) {
    set instances [get_cells -filter "ref_name == $block" *]
    set channel [open $file]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    foreach line $lines {
      lassign $line pin value
      foreach instance $instances {
        set_case_analysis $value [get_pins [get_full_name $instance]/$pin]
      }
    }
    puts "constraints: [llength $lines] tied outputs of each $block"
  }
}
