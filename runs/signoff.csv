name,figure,value
nikau_rmc,bench_bist_cycles,5139
nikau_rmc,bench_headers_per_kcycle,1000
nikau_rmc,bench_hit_latency_cycles,11
nikau_rmc,bench_segment_reads_in_flight,8
nikau_rmc,cell_area_um2,12565.2
nikau_rmc,core_area_um2,240692
nikau_rmc,die_area_um2,245207
nikau_rmc,excepted_endpoints,0
nikau_rmc,exceptions,5
nikau_rmc,hold_slack_ns,0.004001
nikau_rmc,period_ns,1
nikau_rmc,power_mw,239.801
nikau_rmc,setup_slack_ns,0.007314
nikau_rmc,synth_cells,46952
nikau_rmc,timed_endpoints,115125
nikau_rmc,wire_length_um,904340
rmc_slice,bench_bist_cycles,5139
rmc_slice,bench_headers_per_kcycle,999
rmc_slice,bench_hit_latency_cycles,11
rmc_slice,cell_area_um2,8503.36
rmc_slice,core_area_um2,26573.8
rmc_slice,die_area_um2,28029.9
rmc_slice,excepted_endpoints,0
rmc_slice,exceptions,4
rmc_slice,hold_slack_ns,0.002131
rmc_slice,period_ns,1
rmc_slice,power_mw,45.4144
rmc_slice,setup_slack_ns,0.012134
rmc_slice,synth_cells,46962
rmc_slice,timed_endpoints,62430
rmc_slice,wire_length_um,606759
