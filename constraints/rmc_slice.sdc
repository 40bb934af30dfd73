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

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# typical-only RAM view
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x128]

# func and bist run with the scan multiplexers and the gates' test enable off
if {$mode in {func bist}} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
}

# shift holds every clock gate open and selects the collars' observation flops
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
}

# the flow times every mode in one: the test pins change only at the shift clock, a tenth of the rate, so their
# setup is relaxed to that, and hold stays at the launching edge for the repair of the shift paths
if {$mode eq "flow"} {
  set_multicycle_path -setup 10 -from [get_ports {scan_en scan_mode}]
  set_multicycle_path -hold 9 -from [get_ports {scan_en scan_mode}]
}

# drivers and loads
# timing views are written with writing_views set, since write_timing_model counts a driver into every arc
if {!([info exists ::writing_views] && $::writing_views)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# one set of port budgets for all four copies
# both ends of every slice port are flops, and each spine register lies within about 60 um of its pin. the top's share
# is about 0.20 ns in and 0.18 ns out (clock-to-output or setup, a buffer and 60 um of wire, 30 ps of clock difference
# between the levels), so 0.45 ns leaves the top 0.25 ns to spare and the slice 0.55 ns for its pin buffer and flop.
# outputs hold 30 ps past the clock, since a spine register's clock can arrive that much after the slice's.
set core [at_mean_arrival clk]
set budget [expr {$mode eq "shift" ? 4000 : 450}]
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max $budget $data_inputs
set_input_delay {*}$core -min 0 $data_inputs
set_output_delay {*}$core -max $budget [all_outputs]
set_output_delay {*}$core -min -30 [all_outputs]
