name,figure,value
mmu,bench_hit_latency_cycles,5
mmu,bench_lookups_per_cycle,1
mmu,bench_mix_end_ns,207961
mmu,cell_area_um2,435855
mmu,core_area_um2,1.70024e+06
mmu,die_area_um2,1.75033e+06
mmu,excepted_endpoints,4700
mmu,exceptions,16
mmu,hold_slack_ns,0.087647
mmu,max_delays_ns,6.896
mmu,period_ns,7.142
mmu,power_mw,13.2498
mmu,setup_slack_ns,0.879027
mmu,synth_cells,18138
mmu,timed_endpoints,20500
mmu,wire_length_um,1.63032e+06
mmu_145,bench_hit_latency_cycles,5
mmu_145,bench_lookups_per_cycle,1
mmu_145,bench_mix_end_ns,203811
mmu_145,cell_area_um2,435855
mmu_145,core_area_um2,1.70024e+06
mmu_145,die_area_um2,1.75033e+06
mmu_145,eco_cells_touched,0
mmu_145,excepted_endpoints,4700
mmu_145,exceptions,16
mmu_145,hold_slack_ns,0.087647
mmu_145,max_delays_ns,6.896
mmu_145,period_ns,6.896
mmu_145,power_mw,13.4434
mmu_145,setup_slack_ns,0.633026
mmu_145,synth_cells,18138
mmu_145,timed_endpoints,20500
mmu_145,wire_length_um,1.63032e+06
mmu_160,bench_hit_latency_cycles,5
mmu_160,bench_lookups_per_cycle,1
mmu_160,bench_mix_end_ns,186525
mmu_160,cell_area_um2,435928
mmu_160,core_area_um2,1.70024e+06
mmu_160,die_area_um2,1.75033e+06
mmu_160,eco_cells_touched,16
mmu_160,excepted_endpoints,4700
mmu_160,exceptions,16
mmu_160,hold_slack_ns,0.087628
mmu_160,max_delays_ns,13.146
mmu_160,period_ns,6.25
mmu_160,power_mw,14.3811
mmu_160,setup_slack_ns,0.065999
mmu_160,synth_cells,18138
mmu_160,timed_endpoints,20500
mmu_160,wire_length_um,1.63038e+06
mmu_2to1,bench_hit_latency_cycles,5
mmu_2to1,bench_lookups_per_cycle,1
mmu_2to1,bench_mix_end_ns,203811
mmu_2to1,cell_area_um2,441108
mmu_2to1,core_area_um2,1.70099e+06
mmu_2to1,die_area_um2,1.74344e+06
mmu_2to1,excepted_endpoints,4690
mmu_2to1,exceptions,16
mmu_2to1,hold_slack_ns,0.059032
mmu_2to1,max_delays_ns,6.896
mmu_2to1,period_ns,6.896
mmu_2to1,power_mw,14.0148
mmu_2to1,setup_slack_ns,0.588679
mmu_2to1,synth_cells,18138
mmu_2to1,timed_endpoints,20490
mmu_2to1,wire_length_um,1.74446e+06
mmu_x64,bench_hit_latency_cycles,5
mmu_x64,bench_lookups_per_cycle,1
mmu_x64,bench_mix_end_ns,203811
mmu_x64,cell_area_um2,435679
mmu_x64,core_area_um2,1.66103e+06
mmu_x64,die_area_um2,1.71055e+06
mmu_x64,excepted_endpoints,4712
mmu_x64,exceptions,16
mmu_x64,hold_slack_ns,0.052679
mmu_x64,max_delays_ns,6.896
mmu_x64,period_ns,6.896
mmu_x64,power_mw,11.5097
mmu_x64,setup_slack_ns,0.912895
mmu_x64,synth_cells,18294
mmu_x64,timed_endpoints,20446
mmu_x64,wire_length_um,1.59905e+06
