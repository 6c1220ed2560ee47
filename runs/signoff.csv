name,figure,value
ilex_epu,bench_cycles_per_product,12724
ilex_epu,bench_latency_cycles,14785
ilex_epu,bench_steady_end_ns,50757
ilex_epu,bench_steady_start_ns,24800
ilex_epu,cell_area_um2,14782.5
ilex_epu,core_area_um2,50563.4
ilex_epu,die_area_um2,52970.9
ilex_epu,excepted_endpoints,1828
ilex_epu,exceptions,18
ilex_epu,hold_slack_ns,0.006714
ilex_epu,max_delays_ns,11.93
ilex_epu,multicycles,3
ilex_epu,period_ns,0.68
ilex_epu,power_mw,170.724
ilex_epu,setup_slack_ns,0.028896
ilex_epu,synth_cells,76064
ilex_epu,timed_endpoints,72397
ilex_epu,wire_length_um,788000
ilex_epu_1600,bench_cycles_per_product,12724
ilex_epu_1600,bench_latency_cycles,14785
ilex_epu_1600,bench_steady_end_ns,47896
ilex_epu_1600,bench_steady_start_ns,24000
ilex_epu_1600,cell_area_um2,14730.6
ilex_epu_1600,core_area_um2,50563.4
ilex_epu_1600,die_area_um2,52970.9
ilex_epu_1600,excepted_endpoints,1828
ilex_epu_1600,exceptions,18
ilex_epu_1600,hold_slack_ns,0.002562
ilex_epu_1600,max_delays_ns,11.875
ilex_epu_1600,multicycles,3
ilex_epu_1600,period_ns,0.625
ilex_epu_1600,power_mw,183.048
ilex_epu_1600,setup_slack_ns,0.009205
ilex_epu_1600,synth_cells,75997
ilex_epu_1600,timed_endpoints,72397
ilex_epu_1600,wire_length_um,819664
ilex_epu_1600_eco1,bench_cycles_per_product,12724
ilex_epu_1600_eco1,bench_latency_cycles,14785
ilex_epu_1600_eco1,bench_steady_end_ns,47896
ilex_epu_1600_eco1,bench_steady_start_ns,24000
ilex_epu_1600_eco1,cell_area_um2,14732.1
ilex_epu_1600_eco1,core_area_um2,50563.4
ilex_epu_1600_eco1,die_area_um2,52970.9
ilex_epu_1600_eco1,excepted_endpoints,1829
ilex_epu_1600_eco1,exceptions,19
ilex_epu_1600_eco1,hold_slack_ns,0.002651
ilex_epu_1600_eco1,max_delays_ns,11.875
ilex_epu_1600_eco1,multicycles,3
ilex_epu_1600_eco1,period_ns,0.625
ilex_epu_1600_eco1,power_mw,183.051
ilex_epu_1600_eco1,setup_slack_ns,0.010208
ilex_epu_1600_eco1,synth_cells,75578
ilex_epu_1600_eco1,timed_endpoints,72397
ilex_epu_1600_eco1,wire_length_um,820267
ilex_epu_3lane,bench_cycles_per_product,10568
ilex_epu_3lane,bench_latency_cycles,14783
ilex_epu_3lane,bench_steady_end_ns,46357
ilex_epu_3lane,bench_steady_start_ns,24799
ilex_epu_3lane,cell_area_um2,20146.5
ilex_epu_3lane,core_area_um2,64497.3
ilex_epu_3lane,die_area_um2,67212.6
ilex_epu_3lane,excepted_endpoints,2003
ilex_epu_3lane,exceptions,19
ilex_epu_3lane,hold_slack_ns,0.008577
ilex_epu_3lane,max_delays_ns,11.93
ilex_epu_3lane,multicycles,3
ilex_epu_3lane,period_ns,0.68
ilex_epu_3lane,power_mw,203.968
ilex_epu_3lane,setup_slack_ns,0.027587
ilex_epu_3lane,synth_cells,106829
ilex_epu_3lane,timed_endpoints,91719
ilex_epu_3lane,wire_length_um,1.28715e+06
ilex_epu_eco1,bench_cycles_per_product,12724
ilex_epu_eco1,bench_latency_cycles,14785
ilex_epu_eco1,bench_steady_end_ns,50757
ilex_epu_eco1,bench_steady_start_ns,24800
ilex_epu_eco1,cell_area_um2,14783.9
ilex_epu_eco1,core_area_um2,50563.4
ilex_epu_eco1,die_area_um2,52970.9
ilex_epu_eco1,excepted_endpoints,1829
ilex_epu_eco1,exceptions,19
ilex_epu_eco1,hold_slack_ns,0.006309
ilex_epu_eco1,max_delays_ns,11.93
ilex_epu_eco1,multicycles,3
ilex_epu_eco1,period_ns,0.68
ilex_epu_eco1,power_mw,170.725
ilex_epu_eco1,setup_slack_ns,0.029096
ilex_epu_eco1,synth_cells,75578
ilex_epu_eco1,timed_endpoints,72397
ilex_epu_eco1,wire_length_um,788571
