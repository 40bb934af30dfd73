add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on m1 and m2, straps on m5 and m6 as in the slices, m7 to reach the mesh, mesh on m8 and m9;
# the m9 straps are the supply pins, where the bumps land. each slice draws its current near its middle, so m7 stands
# every 5.4 um over the slices and m8 every 6.25 um; m8 and m9 are 2 um wide, the layers' widest, 1 um apart as the
# deck asks of long wires
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.25 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 25.0 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the deck's cut spacing on v6 to v8 is wider than pdngen's default arrays
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# slices: their m6 straps are their supply pins, joined to the mesh by m7 stubs
set halo $::env(MACRO_HALO)
define_pdn_grid -name slices -voltage_domains CORE -macro -cells rmc_slice -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid slices -layers {M7 M8} -cut_pitch {0.078 0.078}

# rams: m4 supply bars reached from the m5 straps
define_pdn_grid -name rams -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeram7_64x256} \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid rams -layers {M4 M5}
