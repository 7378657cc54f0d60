name,figure,value
mte,bench_result_latency_clocks,29
mte,bench_samples_per_clock,16
mte,cell_area_um2,754509
mte,core_area_um2,3.74507e+06
mte,die_area_um2,3.83114e+06
mte,excepted_endpoints,2012
mte,exceptions,14
mte,hold_slack_ns,0.022844
mte,max_delays_ns,8.533
mte,period_ns,8.533
mte,power_mw,40.3788
mte,setup_slack_ns,0.130195
mte,synth_cells,25808
mte,timed_endpoints,28570
mte,wire_length_um,2.78082e+06
mte_eco1,bench_result_latency_clocks,29
mte_eco1,bench_samples_per_clock,16
mte_eco1,cell_area_um2,770917
mte_eco1,core_area_um2,3.74507e+06
mte_eco1,die_area_um2,3.83114e+06
mte_eco1,excepted_endpoints,2374
mte_eco1,exceptions,14
mte_eco1,hold_slack_ns,0.024876
mte_eco1,max_delays_ns,8.533
mte_eco1,period_ns,8.533
mte_eco1,power_mw,40.9605
mte_eco1,setup_slack_ns,0.124029
mte_eco1,synth_cells,26440
mte_eco1,timed_endpoints,28924
mte_eco1,wire_length_um,2.93954e+06
mte_eco2,bench_result_latency_clocks,29
mte_eco2,bench_samples_per_clock,16
mte_eco2,cell_area_um2,754525
mte_eco2,core_area_um2,3.74507e+06
mte_eco2,die_area_um2,3.83114e+06
mte_eco2,excepted_endpoints,2016
mte_eco2,exceptions,14
mte_eco2,hold_slack_ns,0.022848
mte_eco2,max_delays_ns,8.533
mte_eco2,period_ns,8.533
mte_eco2,power_mw,40.3806
mte_eco2,setup_slack_ns,0.123717
mte_eco2,synth_cells,25862
mte_eco2,timed_endpoints,28570
mte_eco2,wire_length_um,2.78104e+06
