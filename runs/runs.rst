Runs
====

Each row is one run of the flow at the slow corner (SS, 0.63 V, 100 C, 5% OCV, RAMs +10%, 30 ps setup uncertainty).
Timing at placement is with ideal clocks in the functional mode. Hold, overflow and DRC are not measured before the
clock tree and routing.

=========  =========  =======  ==========  ===========  ======  ========  =====  ================  ==============================
Level      Stage      Cells    WNS (ps)    TNS (ps)     Hold    Overflow  DRC    Area              Record
=========  =========  =======  ==========  ===========  ======  ========  =====  ================  ==============================
rmc_slice  synthesis  46,275                                                                        rmc_slice_synthesis.rst
rmc_slice  placement  46,275   -391.5      -2,518,597   n/m     n/m       n/m    14,559 um2, 56%   rmc_slice_placement.rst
rmc_slice  placement  41,282   -40.3       -65.7        n/m     n/m       n/m    14,111 um2, 55%   rmc_slice_placement.rst
rmc_slice  placement  41,504   +5.6        0.0          n/m     n/m       n/m    14,166 um2, 55%   rmc_slice_placement.rst
rmc_slice  placement  41,504   +5.5        0.0          n/m     n/m       n/m    14,418 um2, 56%   rmc_slice_placement.rst
rmc_slice  placement  42,847   +1.5        0.0          n/m     n/m       n/m    14,695 um2, 56%   rmc_slice_placement.rst
rmc_slice  placement  41,482   +2.6        0.0          n/m     0         n/m    14,472 um2, 56%   rmc_slice_placement.rst
rmc_slice  placement  41,237   +3.5        0.0          n/m     n/m       n/m    14,526 um2, 56%   rmc_slice_placement.rst
rmc_slice  tree       n/r      -107.9      -2,797.5     n/m     n/m       n/m    n/m               rmc_slice_clock_tree.rst
rmc_slice  tree       n/r      -235.7      -15,157.1    n/m     n/m       n/m    n/m               rmc_slice_clock_tree.rst
rmc_slice  tree       n/r      -213.5      -8,382.6     n/m     n/m       n/m    n/m               rmc_slice_clock_tree.rst
rmc_slice  tree       n/r      -31.0       -344.9       +6.9    n/m       n/m    15,020 um2, 60%   rmc_slice_clock_tree.rst
rmc_slice  placement  40,737   +2.0        0.0          n/m     n/m       n/m    14,328 um2, 56%   rmc_slice_route.rst
rmc_slice  tree       40,737   -31.0       -569.1       +4.9    n/m       n/m    15,265 um2, 60%   rmc_slice_route.rst
rmc_slice  route      40,737   n/m         n/m          n/m     2,153     n/m    15,265 um2, 60%   rmc_slice_route.rst
rmc_slice  placement  40,737   +0.2        0.0          n/m     34        n/m    14,346 um2, 56%   rmc_slice_floorplan2.rst
rmc_slice  tree       40,737   -32.4       -119.9       +3.8    n/m       n/m    15,293 um2, 60%   rmc_slice_floorplan2.rst
rmc_slice  route      40,737   n/m         n/m          n/m     1,175     n/m    15,293 um2, 60%   rmc_slice_floorplan2.rst
rmc_slice  placement  40,737   +0.2        0.0          n/m     n/m       n/m    14,346 um2, 56%   rmc_slice_first_pass.rst
rmc_slice  tree       40,737   -32.4       -119.9       +3.8    n/m       n/m    15,293 um2, 60%   rmc_slice_first_pass.rst
rmc_slice  route      40,737   -162.4      -21,985.9    -10.3   0         n/m    n/m               rmc_slice_first_pass.rst
rmc_slice  final      40,737   -267.2      -42,894.6    -18.3   0         9,227  15,412 um2, 61%   rmc_slice_first_pass.rst
rmc_slice  placement  41,168   -16.8       -25.3        n/m     n/m       n/m    14,492 um2, 57%   rmc_slice_second_pass.rst
rmc_slice  tree       41,168   -62.1       -283.9       +2.9    n/m       n/m    15,212 um2, 60%   rmc_slice_second_pass.rst
rmc_slice  route      41,168   n/m         n/m          n/m     8,765     n/m    n/m               rmc_slice_second_pass.rst
rmc_slice  placement  44,614   +1.0        0.0          n/m     3,508     n/m    14,665 um2, 56%   rmc_slice_second_pass.rst
rmc_slice  tree       44,614   -3.0        -4.4         +4.3    n/m       n/m    15,334 um2, 59%   rmc_slice_second_pass.rst
rmc_slice  route      44,614   -66.3       -1,972.4     +10.0   0         n/m    n/m               rmc_slice_second_pass.rst
rmc_slice  final      44,614   -72.8       -4,787.8     -8.5    0         0      15,513 um2, 59%   rmc_slice_second_pass.rst
rmc_slice  placement  46,357   +38.7       0.0          n/m     n/m       n/m    14,750 um2, 56%   rmc_slice_second_pass.rst
rmc_slice  tree       46,357   +25.3       0.0          +6.3    n/m       n/m    15,432 um2, 58%   rmc_slice_second_pass.rst
rmc_slice  route      46,357   +23.6       0.0          +10.0   0         n/m    n/m               rmc_slice_second_pass.rst
rmc_slice  final      46,357   -40.0       -310.7       -11.1   0         0      15,483 um2, 58%   rmc_slice_second_pass.rst
rmc_slice  route      46,357   -40.0       -310.7       -11.1   0         n/m    n/m               rmc_slice_eco.rst
rmc_slice  eco        46,357   -10.8       -14.3        +0.2    0         n/m    n/m               rmc_slice_eco.rst
rmc_slice  eco        46,357   +3.2        0.0          -3.1    0         n/m    n/m               rmc_slice_eco.rst
rmc_slice  placement  46,357   +38.7       0.0          n/m     n/m       n/m    14,750 um2, 56%   rmc_slice_eco.rst
rmc_slice  route      46,357   -19.7       -88.5        -3.3    0         n/m    n/m               rmc_slice_eco.rst
rmc_slice  eco        46,357   +9.2        0.0          -3.6    0         n/m    n/m               rmc_slice_eco.rst
rmc_slice  eco        46,357   +11.3       0.0          +1.5    0         n/m    n/m               rmc_slice_eco.rst
rmc_slice  final      46,357   +11.3       0.0          +1.5    0         0      15,492 um2, 59%   rmc_slice_eco.rst
rmc_slice  eco        46,357   +5.7        0.0          -3.9    0         n/m    n/m               rmc_slice_eco.rst
rmc_slice  eco        46,357   +7.0        0.0          +1.6    0         n/m    n/m               rmc_slice_eco.rst
rmc_slice  final      46,357   +7.0        0.0          +1.6    0         0      15,492 um2, 59%   rmc_slice_eco.rst
rmc_slice  placement  46,357   +38.7       0.0          n/m     n/m       n/m    14,750 um2, 56%   rmc_slice_eco.rst
rmc_slice  tree       46,357   +25.3       0.0          +6.3    n/m       n/m    15,432 um2, 58%   rmc_slice_eco.rst
rmc_slice  route      46,357   -28.8       -146.0       -1.4    0         n/m    n/m               rmc_slice_eco.rst
rmc_slice  eco        46,357   -14.2       -14.2        +1.0    0         n/m    n/m               rmc_slice_eco.rst
rmc_slice  eco        46,357   +4.6        0.0          +4.0    0         n/m    n/m               rmc_slice_eco.rst
rmc_slice  final      46,357   +4.6        0.0          +4.0    0         0      15,501 um2, 59%   rmc_slice_eco.rst
rmc_slice  placement  46,357   +38.7       0.0          n/m     n/m       n/m    14,750 um2, 56%   rmc_slice_eco.rst
rmc_slice  tree       46,357   +25.3       0.0          +6.3    n/m       n/m    15,432 um2, 58%   rmc_slice_eco.rst
rmc_slice  route      46,357   -23.4       -90.4        -1.4    0         n/m    n/m               rmc_slice_eco.rst
rmc_slice  eco        46,357   +10.1       0.0          +3.5    0         n/m    n/m               rmc_slice_eco.rst
rmc_slice  eco        46,357   -2.9        -2.9         +3.2    0         n/m    n/m               rmc_slice_eco.rst
rmc_slice  final      46,357   -2.9        -2.9         +3.2    0         0      15,506 um2, 59%   rmc_slice_eco.rst
rmc_slice  final      46,357   +9.3        0.0          +3.2    0         0      15,506 um2, 59%   rmc_slice_eco.rst
rmc_slice  placement  46,357   +38.7       0.0          n/m     n/m       n/m    14,750 um2, 56%   rmc_slice_eco.rst
rmc_slice  tree       46,357   +25.3       0.0          +6.3    n/m       n/m    15,432 um2, 58%   rmc_slice_eco.rst
rmc_slice  route      46,357   -15.7       -120.3       +2.6    0         n/m    n/m               rmc_slice_eco.rst
rmc_slice  eco        46,357   -2.8        -2.8         +2.7    0         n/m    n/m               rmc_slice_eco.rst
rmc_slice  eco        46,357   +2.0        0.0          +3.7    0         n/m    n/m               rmc_slice_eco.rst
rmc_slice  final      46,357   +6.8        0.0          +3.7    0         0      15,489 um2, 59%   rmc_slice_eco.rst
nikau_rmc  synthesis  36,584                                                                        nikau_rmc_synthesis.rst
nikau_rmc  synthesis  37,078                                                                        nikau_rmc_synthesis.rst
nikau_rmc  placement  36,584   stopped     stopped      n/m     n/m       n/m    n/a               nikau_rmc_placement.rst
nikau_rmc  placement  37,078   +2.1        0.0          n/m     n/m       n/m    122,991 um2, 52%  nikau_rmc_placement.rst
nikau_rmc  placement  37,126   +1.6        0.0          n/m     0         n/m    121,685 um2, 53%  nikau_rmc_placement.rst
nikau_rmc  placement  37,126   +0.5        0.0          n/m     0         n/m    121,725 um2, 53%  nikau_rmc_placement.rst
nikau_rmc  placement  43,385   +1.2        0.0          n/m     n/m       n/m    120,722 um2, 53%  nikau_rmc_placement.rst
nikau_rmc  placement  43,388   +1.3        0.0          n/m     n/m       n/m    120,760 um2, 53%  nikau_rmc_first_pass.rst
nikau_rmc  placement  43,388   +5.9        0.0          n/m     n/m       n/m    120,760 um2, 53%  nikau_rmc_first_pass.rst
nikau_rmc  tree       43,388   -241.2      -44,292.3    -8,822  n/m       n/m    122,444 um2, 53%  nikau_rmc_first_pass.rst
nikau_rmc  final      43,388   -197.0      -26,439.7    -721.7  0         0      122,444 um2, 53%  nikau_rmc_first_pass.rst
nikau_rmc  tree       43,388   -89.2       -1,703.3     -243.6  n/m       n/m    122,247 um2, 53%  nikau_rmc_clock_tree.rst
nikau_rmc  placement  43,388   -19.4       -89.4        n/m     n/m       n/m    125,521 um2, 53%  nikau_rmc_second_pass.rst
nikau_rmc  tree       43,388   -120.5      -2,671.3     -62.8   n/m       n/m    126,916 um2, 53%  nikau_rmc_second_pass.rst
nikau_rmc  route      43,388   -166.4      -7,426.8     -74.1   0         n/m    n/m               nikau_rmc_second_pass.rst
nikau_rmc  final      43,388   -75.0       -1,072.4     -62.8   0         0      126,916 um2, 53%  nikau_rmc_second_pass.rst
nikau_rmc  tree       43,388   -143.5      -2,895.8     n/m     n/m       n/m    n/m               nikau_rmc_eco.rst
nikau_rmc  tree       43,388   -121.5      -9,090.2     -56.2   n/m       n/m    126,946 um2, 53%  nikau_rmc_eco.rst
nikau_rmc  eco        43,388   -54.0       -3,043.1     -69.4   0         0      n/m               nikau_rmc_eco.rst
nikau_rmc  final      43,388   -54.0       -3,063.0     -69.4   0         0      127,151 um2, 53%  nikau_rmc_eco.rst
nikau_rmc  eco        43,388   -76.7       -4,512.2     -104.1  0         0      n/m               nikau_rmc_eco.rst
nikau_rmc  final      43,388   -76.7       -4,520.2     -104.1  0         0      127,064 um2, 53%  nikau_rmc_eco.rst
nikau_rmc  placement  43,362   -11.0       -15.8        n/m     n/m       n/m    125,457 um2, 53%  nikau_rmc_third_pass.rst
nikau_rmc  tree       43,362   -215.1      -19,933.4    -210.9  n/m       n/m    126,875 um2, 53%  nikau_rmc_third_pass.rst
nikau_rmc  placement  43,362   -71.2       -90.3        n/m     n/m       n/m    125,519 um2, 53%  nikau_rmc_third_pass.rst
nikau_rmc  tree       43,362   -138.1      -2,647.3     -226.4  n/m       n/m    126,992 um2, 53%  nikau_rmc_third_pass.rst
nikau_rmc  route      43,362   -140.5      -7,467.5     -240.2  0         0      n/m               nikau_rmc_third_pass.rst
nikau_rmc  tree       43,362   stopped     stopped      n/m     n/m       n/m    n/m               nikau_rmc_clock_trials.rst
nikau_rmc  tree       43,362   -129.3      -1,352.6     n/m     n/m       n/m    n/m               nikau_rmc_clock_trials.rst
nikau_rmc  tree       43,362   -138.2      -1,267.9     n/m     n/m       n/m    n/m               nikau_rmc_clock_trials.rst
nikau_rmc  tree       43,362   stopped     stopped      n/m     n/m       n/m    n/m               nikau_rmc_clock_trials.rst
nikau_rmc  eco        43,362   -139.7      -3,055.0     -236.0  0         n/m    n/m               nikau_rmc_third_pass.rst
nikau_rmc  final      43,362   -135.0      -2,862.4     -236.0  0         0      127,131 um2, 53%  nikau_rmc_third_pass.rst
nikau_rmc  eco        43,362   -69.9       -1,033.9     -194.9  0         n/m    n/m               nikau_rmc_fourth_build.rst
nikau_rmc  final      43,362   -69.9       -1,035.6     -194.9  0         0      127,122 um2, 53%  nikau_rmc_fourth_build.rst
nikau_rmc  eco        43,362   -60.6       -1,215.9     -196.3  0         n/m    n/m               nikau_rmc_fifth_build.rst
nikau_rmc  final      43,362   -60.7       -1,217.7     -196.3  0         0      127,169 um2, 53%  nikau_rmc_fifth_build.rst
nikau_rmc  placement  43,362   -23.5       -23.5        n/m     n/m       n/m    125,480 um2, 53%  nikau_rmc_tree_stage.rst
nikau_rmc  tree       43,362   -167.1      -3,422.3     -27.5   n/m       n/m    126,832 um2, 53%  nikau_rmc_tree_stage.rst
nikau_rmc  placement  43,362   -62.5       -287.3       n/m     n/m       n/m    125,544 um2, 53%  nikau_rmc_tree_stage.rst
nikau_rmc  tree       43,362   -188.1      -14,849.9    -86.5   n/m       n/m    126,856 um2, 53%  nikau_rmc_tree_stage.rst
nikau_rmc  placement  43,362   -21.7       -40.8        n/m     n/m       n/m    125,516 um2, 53%  nikau_rmc_tree_stage.rst
nikau_rmc  tree       43,362   -97.1       -2,451.3     -301.6  n/m       n/m    126,970 um2, 53%  nikau_rmc_tree_stage.rst
nikau_rmc  route      43,362   -139.3      -7,336.6     -310.1  0         n/m    n/m               nikau_rmc_tree_stage.rst
nikau_rmc  placement  43,362   -62.3       -82.6        n/m     n/m       n/m    125,491 um2, 53%  nikau_rmc_tree_stage.rst
nikau_rmc  tree       43,362   -102.8      -2,517.6     -236.7  n/m       n/m    126,977 um2, 53%  nikau_rmc_tree_stage.rst
nikau_rmc  placement  43,362   -54.5       -109.9       n/m     n/m       n/m    125,518 um2, 53%  nikau_rmc_tree_stage.rst
nikau_rmc  tree       43,362   -140.9      -2,149.8     -237.5  n/m       n/m    126,946 um2, 53%  nikau_rmc_tree_stage.rst
nikau_rmc  route      43,362   -167.0      -6,558.0     -254.6  0         0      n/m               nikau_rmc_sixth_build.rst
nikau_rmc  final      43,362   -46.7       -1,543.3     -221.9  0         0      126,946 um2, 53%  nikau_rmc_sixth_build.rst
nikau_rmc  eco        43,362   +5.6        0.0          -178.0  0         0      n/m               nikau_rmc_sixth_build.rst
nikau_rmc  final      43,362   +5.6        0.0          -178.0  0         0      127,244 um2, 53%  nikau_rmc_sixth_build.rst
nikau_rmc  placement  43,362   -62.3       -82.6        n/m     n/m       n/m    125,491 um2, 53%  nikau_rmc_seventh_build.rst
nikau_rmc  tree       43,362   -136.3      -2,758.0     -86.7   n/m       n/m    126,866 um2, 53%  nikau_rmc_seventh_build.rst
nikau_rmc  route      43,362   -229.4      -6,243.7     -101.3  0         0      n/m               nikau_rmc_seventh_build.rst
rmc_slice  synthesis  46,967                                                                        rtl_mends_layout.rst
rmc_slice  placement  46,967   +31.2       0.0          n/m     n/m       n/m    14,812 um2, 56%   rtl_mends_layout.rst
rmc_slice  tree       46,967   +30.5       0.0          +1.1    n/m       n/m    15,528 um2, 58%   rtl_mends_layout.rst
rmc_slice  route      46,967   -25.5       -142.7       -6.2    0         0      n/m               rtl_mends_layout.rst
rmc_slice  eco        46,967   -14.4       -48.3        +3.3    0         0      n/m               rtl_mends_layout.rst
rmc_slice  final      46,967   +12.8       0.0          +3.3    0         0      15,655 um2, 59%   rtl_mends_layout.rst
nikau_rmc  placement  44,445   +4.7        0.0          n/m     n/m       n/m    125,498 um2, 53%  rtl_mends_layout.rst
nikau_rmc  tree       44,445   -147.6      -12,484.0    -189.2  n/m       n/m    127,675 um2, 53%  rtl_mends_layout.rst
nikau_rmc  route      44,445   -224.8      -9,520.0     -206.0  0         0      n/m               rtl_mends_layout.rst
nikau_rmc  placement  44,445   -134.1      -8,297.2     n/m     n/m       n/m    126,055 um2, 53%  nikau_rmc_top_timing.rst
nikau_rmc  tree       44,445   -188.8      -1,399.9     -123.6  n/m       n/m    127,658 um2, 53%  nikau_rmc_top_timing.rst
nikau_rmc  route      44,445   -225.5      -4,377.3     n/m     0         n/m    n/m               nikau_rmc_top_timing.rst
nikau_rmc  placement  44,485   +1.4        0.0          n/m     n/m       n/m    125,991 um2, 53%  nikau_rmc_top_timing.rst
nikau_rmc  tree       44,485   -114.1      -8,843.6     -169.7  n/m       n/m    127,545 um2, 53%  nikau_rmc_top_timing.rst
nikau_rmc  route      44,485   -127.5      -4,590.0     n/m     0         n/m    n/m               nikau_rmc_top_timing.rst
rmc_slice  eco        46,967   -8.9        -14.7        +2.1    0         0      n/m               rtl_mends_layout.rst
rmc_slice  final      46,967   +12.1       0.0          +2.1    0         0      15,656 um2, 59%   rtl_mends_layout.rst
nikau_rmc  placement  47,276   -113.2      -45,993.5    n/m     n/m       n/m    126,751 um2, 53%  nikau_rmc_gate_enables.rst
nikau_rmc  tree       47,276   -225.6      -60,059.7    +2.5    n/m       n/m    128,272 um2, 53%  nikau_rmc_gate_enables.rst
nikau_rmc  route      47,276   -268.2      -95,892.1    n/m     0         n/m    n/m               nikau_rmc_gate_enables.rst
nikau_rmc  placement  46,950   -75.8       -118.8       n/m     n/m       n/m    126,647 um2, 53%  nikau_rmc_path_mends.rst
nikau_rmc  tree       46,950   -228.1      -159,734.3   -13.9   n/m       n/m    128,220 um2, 53%  nikau_rmc_path_mends.rst
nikau_rmc  route      46,950   -246.4      -356,560.4   n/m     0         0      n/m               nikau_rmc_path_mends.rst
nikau_rmc  final      46,950   -162.8      -1,858.9     -46.5   0         n/m    128,373 um2, 53%  nikau_rmc_path_mends.rst
nikau_rmc  placement  47,059   -74.3       -265.5       n/m     n/m       n/m    126,633 um2, 53%  nikau_rmc_path_mends.rst
nikau_rmc  tree       47,059   -196.3      -18,502.6    -47.3   n/m       n/m    128,178 um2, 53%  nikau_rmc_path_mends.rst
nikau_rmc  route      47,059   -160.2      -27,508.5    n/m     0         0      n/m               nikau_rmc_path_mends.rst
nikau_rmc  final      47,059   -128.0      -3,783.5     -49.8   0         n/m    128,338 um2, 53%  nikau_rmc_path_mends.rst
nikau_rmc  placement  46,960   +0.3        0.0          n/m     n/m       n/m    126,663 um2, 53%  nikau_rmc_write_cap.rst
nikau_rmc  tree       46,960   -411.4      -61,179.0    -89.3   n/m       n/m    128,299 um2, 53%  nikau_rmc_write_cap.rst
nikau_rmc  route      46,960   -188.5      -24,701.7    n/m     0         0      n/m               nikau_rmc_write_cap.rst
nikau_rmc  final      46,960   -70.1       -890.9       -83.8   0         n/m    128,462 um2, 53%  nikau_rmc_write_cap.rst
nikau_rmc  close      46,960   +7.3        0.0          +4.0    0         0      128,812 um2, 54%  nikau_rmc_close.rst
=========  =========  =======  ==========  ===========  ======  ========  =====  ================  ==============================

Cells are those of the synthesized netlist the run started from (n/r: the clock tree trials ran on a placement of the
9,492-flop RTL whose synthesis report was overwritten). The first three clock tree trials were stopped at the start of
setup repair; their figures are from before repair. The first slice placement timed the flow mode of the
constraints (scan_en free); the others time the functional mode. The first top placement stopped on eight
unconstrained endpoints behind outputs that the slice ties low. n/m: not measured at this stage.

In the first pass (rmc_slice_first_pass.rst and nikau_rmc_first_pass.rst) the route rows give the global route's
overflow and the final rows the violations that the detailed router left. The top's tree row is in the flow mode,
where the worst hold is a crossing from ``scan_en`` into ``lite_clk``; its final row is in the functional mode. The
top's first placement row used views of the placed slice, the second views of the slice after its tree.

In the slice's second pass (rmc_slice_second_pass.rst) the first three rows are those of the per-set gates gathered
with their registers, whose global route stopped with 8,765 overflows after 50 extra iterations at 0.15; the next
rows are those of the RTL with one gate for each group of 16 sets (commit d3e1d8f), whose placement overflow is a route
of the placed cells with no extra iteration at 0.15, and the last four those of the shorter paths of commit 7bf555e
(the third pass). The top's second tree row is in the flow mode with both corners loaded.

The top's second pass (nikau_rmc_second_pass.rst) was built on the rebuilt third-pass slice. Its tree row is in the
flow mode with both corners loaded, and its route row is the global route without repair (``ROUTE_REPAIR=0``).

The rows of nikau_rmc_eco.rst start from the second pass. The two tree rows are the early-leaf delay trials (every early
leaf, stopped after setup repair; leaves that clock no gate), each from the second pass's placement. The eco row is
the ECO stage on the second pass's routed database and the final row its fill and hand-off files; both come from the
flow's report with the slow, typical and fast corners loaded in one session, in the functional mode, where the worst
hold is a ``lite_clk`` path timed with the slow corner's latency at the fast corner.

The last two rows are the second ECO on the same routed database (hold repaired in sessions of their own corners
and mode); its figures too come from the three-corner report of the flow, whose worst setup is a path between two
``lite_clk`` registers, and sign-off's figures are in nikau_rmc_eco.rst.

The two rows of rmc_slice_eco.rst are the slice rebuilt from commit 6fac3e8: its route row is the routed database
before the ECO and its eco rows are after the first and second ECO rounds' routes, all from the flow's three-corner report.

The next five slice rows are its rebuild from commit 054836c: placement, the routed database before the ECO, the
routes of its two ECO rounds and its final stage, from the flow's three-corner report. The two top rows of nikau_rmc_third_pass.rst are
the trial on views of that slice's global route; the tree row is in the flow mode with both corners loaded, and its
hold figure (-210.9 ps) was not traced to a path: the tree stage's hold report at the fast corner gives +1.1 ps.
The last three top rows are the build on the slice's final views: tree row likewise, route row the global route's
figures with the detailed route's violations left.

The last three slice rows are the ECO with buffered scan outputs (commits ba24962 and f69ed37) run again from the same
routed database: its two rounds' routes and its final stage, from the flow's three-corner report. The four top tree rows
after the route row are the tree trials of nikau_rmc_clock_trials.rst on the third build's placement (trials 1 to 4;
setup at the end of the tree stage's repair, placement estimates, before its hold step; trials 1 and 4 were stopped after
the tree). The top's eco and final rows are the third build after its ECO, from the flow's report with both corners
loaded; sign-off's figures are in signoff.rst (setup -130.4 ps, hold -30.7 ps at FF).

The last two top rows are the fourth build: the third build's routed database, the signed-off slice's views and GDS,
and the ECO run again with the hold sessions reading the wires before the constraints (commit df717ee), from the
flow's report with three corners loaded (its hold figure includes the divided clock's crossings timed with the slow
corner's latency).

The last six slice rows are its rebuild from the floorplan with the grid's M5 strap offset (commit 8e2b4cd):
placement, tree, the routed database before the ECO, the routes of its two ECO rounds and its final stage, the last
four from the flow's three-corner report. Its whole sign-off passed (runs/signoff.rst).

The last two top rows are the fifth build: the third build's routed database, the views and GDS of the slice rebuilt
with the grid's strap offset, and the ECO run again with the port register delay step (commit 400fa35) and the
committed shift-mode constraints, from the flow's report with three corners loaded.

The last seven slice rows are its rebuild from the committed files on a new machine (commit cd2d646): placement, tree,
the routed database before the ECO, the routes of its two ECO rounds, its final stage, and the final stage again after
the ECO's threshold step (commit bb195e0), the last five from the flow's three-corner report. Its whole sign-off
failed on one endpoint before the step and passed after it (runs/signoff.rst).

The last nine top rows are the tree-stage runs of nikau_rmc_tree_stage.rst on the slice's tree-stage views: the
baseline's placement and tree, then trials A, B (with its global route, stopped at the flow's setup gate) and C. Their
tree rows are from the tree stage's summary after its hold step, in the flow mode with both corners loaded.

The two top rows before the last four are the top's placement and tree on the signed-off slice's final views with the committed flow
of commit 7f54ce1 (nikau_rmc_tree_stage.rst).

The last four top rows are the sixth build (nikau_rmc_sixth_build.rst): the routing and final stage of the
placement and tree of those two rows, and its ECO and final stage in a copy of the build folder; setup and hold are the flow's
summaries on the extracted wires with the corners loaded together (the route row on the global route's
estimates), and DRC is the detailed router's count.

The last six slice rows are its rebuild from the committed files on a second new machine (commit 5c13469, the flow of
bb195e0): placement, tree, the routed database before the ECO, the routes of its two ECO rounds and its final stage
after the threshold step, the last four from the flow's three-corner report.

The last three top rows are the seventh build (nikau_rmc_seventh_build.rst), on that slice: placement and tree on
the slice's tree-stage views, and the global route's figures on estimates with the detailed route's violations
left; the tree row is in the flow mode with both corners loaded.

The nine rows before the last five are the layout of the RTL of commit c6b1b5f (rtl_mends_layout.rst): the slice's synthesis,
placement, tree, the extracted routed database before its ECO, the route of its second ECO round and its final stage
after the threshold step, and the top's placement and tree on the slice's tree-stage views with its global route on
estimates and the detailed route's violations left; the top's tree row is in the flow mode with both corners loaded.

The six top rows before the last two are, first, the top with its north and south pins over the central channel (commit da20b66) and
its tree stage and global route timed on the slow corner alone (commit d1d57f1), on the trial's netlist and the
slice's final views (nikau_rmc_top_timing.rst): placement, the tree stage after its hold step and the global route on
its estimates. The tree row's setup is the slow corner alone and its hold the fast corner alone, each in a session of
its own; the route stage no longer reports hold. The next three are the same flow on the RTL of commit a651ac1, with
the divider and posting counter mends, its tree row the flow's summary after hold repair.

The two slice rows after those are the slice's slew stage on that layout's ECO database (commit 1802931): the route
of every net after it and its final stage after the threshold step, from the flow's three-corner report. That slice is
signed off (runs/signoff.rst).

The three top rows after them are the top of commit cd38d03 on the signed-off slice's final views with a balanced tree
(nikau_rmc_gate_enables.rst): placement, the tree stage's summary after hold repair and the global route on its own
parasitics.

The last eight rows are two tops on the same views (nikau_rmc_path_mends.rst), run A of commit 5a98c81 and run B of
commit c8330eb, four rows each: placement, the tree stage's summary after hold repair (flow mode, both corners), the
global route on its own parasitics with no repair, and the final stage after detailed routing, one ECO round and the
threshold step, from the flow's report in the functional mode with both corners. Their route rows' DRC column is the
detailed router's count; both were routed past the 30 ps gate by hand.

The close row is run C after the second pass of its closing ECO stage (nikau_rmc_close.rst), from single-corner
sessions on its extracted wires: setup in the functional mode at SS, hold at FF in the functional and shift modes.
