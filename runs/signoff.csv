name,figure,value
bfm,bench_burst_cycles,1995
bfm,bench_engines,2
bfm,burst_cycles_at_two_engines,1995
bfm,cell_area_um2,6999.79
bfm,core_area_um2,26107.4
bfm,die_area_um2,29796.1
bfm,excepted_endpoints,5396
bfm,exceptions,17
bfm,hold_slack_ns,0.011863
bfm,max_delays_ns,4.941
bfm,period_ns,0.941
bfm,power_mw,54.327
bfm,setup_slack_ns,0.005555
bfm,synth_cells,50705
bfm,timed_endpoints,31058
bfm,wire_length_um,363368
