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
