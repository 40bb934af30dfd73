# a slice floorplan against the plan: square outline, every RAM R0, pins on all four edges, chains of 10 and 14 flops
set out $::env(CASE_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

set netlist [open $out/bad_slice.v w]
puts $netlist "module rmc_slice (clk, d, scan_in, scan_out);"
puts $netlist "  input clk; input d; input \[3:0\] scan_in; output \[3:0\] scan_out;"
foreach chain {0 1 2 3} length {10 10 10 14} {
  set previous "scan_in\[$chain\]"
  for {set i 0} {$i < $length} {incr i} {
    puts $netlist "  wire chain${chain}_$i;"
    puts $netlist "  SDFHx1_ASAP7_75t_R flop${chain}_$i (.CLK(clk), .D(d), .SE(d), .SI($previous), .QN(chain${chain}_$i));"
    set previous chain${chain}_$i
  }
  puts $netlist "  BUFx2_ASAP7_75t_R out$chain (.A($previous), .Y(scan_out\[$chain\]));"
}
foreach ram {data0 data1 tag data2 data3} {
  puts $netlist "  fakeram_256x128 $ram (.clk(clk));"
}
puts $netlist "endmodule"
close $netlist

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_verilog $out/bad_slice.v
link_design rmc_slice

initialize_floorplan -die_area {0 0 140 140} -core_area {2.16 2.16 137.84 137.84} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set x 4
foreach ram {data0 data1 tag data2 data3} {
  place_macro -macro_name $ram -location "$x 40" -orientation R0
  set x [expr {$x + 26}]
}
place_pins -hor_layers M4 -ver_layers M5
write_db $out/floorplan.odb

global_placement -skip_io -density 0.6
detailed_placement
write_db $out/place.odb
