source /opt/signoff/sdc.tcl

# func, shift or bist from sign-off; the flow leaves the test pins free so that shift paths get hold repair
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift bist flow}} {
  error "SIGNOFF_MODE $mode is none of func, shift, bist"
}

# clk
set period [expr {$mode eq "shift" ? 10000 : 1000}]
create_clock -name clk -period $period [get_ports clk]

# lite_clk is created on the divider's clock gate, since a clock on the toggle flop's own output stops the tree
# builder. the gate has no arc from its enable, so the clock's latency is traced from clk alone. in shift the gate is
# held open and the lite flops run on clk. with both corners in one session, OpenSTA gives this clock the slow
# corner's latency up to the gate at the fast corner as well, so its crossings with clk are judged with one corner
# loaded.
if {$mode ne "shift"} {
  create_generated_clock -name lite_clk -source [get_ports clk] -edges {1 2 5} [get_pins u_clock_divider.u_gate.u_icg/GCLK]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# typical-only RAM views
foreach ram {fakeregfile_128x64 fakeram7_64x256} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$ram]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$ram]
  set_timing_derate -early -cell_check 1.10 [get_lib_cells */$ram]
  set_timing_derate -late -cell_check 1.10 [get_lib_cells */$ram]
}

# func and bist run with the scan multiplexers and the gates' test enable off
if {$mode in {func bist}} {
  # scan multiplexers and clock gates' test enable off
  set_case_analysis 0 [get_ports scan_en]
  # collars' read bypass off
  set_case_analysis 0 [get_ports scan_mode]
}

# outputs that every slice ties low: the tracker bits above $clog2(MISS_TRACKERS) of the slice's default, result
# kind bit 3, and bits 63:60 of a record, which are zero by its format. the slice's timing view has no arc for them,
# so without this the registers that take them are timed in no mode
set slice_rtl [read [set channel [open rtl/rmc_slice_pkg.sv]]]
close $channel
if {![regexp {localparam\s+int\s+MISS_TRACKERS\s*=\s*(\d+)} $slice_rtl -> trackers]} {
  error "no MISS_TRACKERS in rtl/rmc_slice_pkg.sv"
}
set tied {rsp_data[3] rsp_data[60] rsp_data[61] rsp_data[62] rsp_data[63]}
for {set bit [expr {int(ceil(log($trackers) / log(2)))}]} {$bit < 5} {incr bit} {
  lappend tied "mreq_tracker\[$bit\]"
}
foreach pin $tied {
  # tied low inside every slice
  set_case_analysis 0 [get_pins u_slice*/$pin]
}

# shift holds every clock gate open and selects the collars' observation flops
if {$mode eq "shift"} {
  # every clock gate open, every flop shifting
  set_case_analysis 1 [get_ports scan_en]
  # collars' read data from their observation flops
  set_case_analysis 1 [get_ports scan_mode]
}

# the flow times every mode in one: the test pins change only at the shift clock, a tenth of the rate, so their
# setup is relaxed to that, and hold stays at the launching edge for the repair of the shift paths. the hold multiple
# is given in cycles of the capturing clock like the setup one, because by default it counts the launching clock's
# and left the hold edge of the lite_clk registers 9 ns after the launch.
if {$mode eq "flow"} {
  set_multicycle_path -setup 10 -from [get_ports {scan_en scan_mode}]
  set_multicycle_path -hold -end 9 -from [get_ports {scan_en scan_mode}]
}

# drivers and loads
# timing views are written with writing_views set, since write_timing_model counts a driver into every arc
if {!([info exists ::writing_views] && $::writing_views)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

proc port_budget {clock budget names} {
  set ins [get_ports -filter "direction == input" $names]
  set outs [get_ports -filter "direction == output" $names]
  set_input_delay {*}$clock -max $budget $ins
  set_input_delay {*}$clock -min 0 $ins
  set_output_delay {*}$clock -max $budget $outs
  set_output_delay {*}$clock -min 0 $outs
}

set core [at_mean_arrival clk]
set links {rx_* post_*}
set dma {dma_*}
set host {m_axi_*}
set registers {s_axil_*}
set others {rst_n lite_phase scan_en scan_mode scan_in* scan_out*}

if {$mode eq "shift"} {
  port_budget $core 4000 [concat $links $dma $host $registers $others]
} else {
  # receive and posting links
  port_budget $core 400 $links

  # dma link
  port_budget $core 450 $dma

  # host memory master
  port_budget $core 550 $host

  # register slave, half of the lite_clk period. the tree puts the lite_clk registers on the mean of the clk ones, so
  # these budgets count from the same edge as the NIC's master
  port_budget [at_mean_arrival lite_clk] 1000 $registers

  # reset, phase and test
  port_budget $core 400 $others
}
