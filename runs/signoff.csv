name,figure,value
rae_slice,bench_fragments_per_kcycle,1000
rae_slice,cell_area_um2,13486.7
rae_slice,core_area_um2,35263.2
rae_slice,die_area_um2,36079.1
rae_slice,excepted_endpoints,0
rae_slice,exceptions,2
rae_slice,hold_slack_ns,0.001702
rae_slice,period_ns,1.111
rae_slice,power_mw,44.1231
rae_slice,setup_slack_ns,0.011745
rae_slice,synth_cells,65610
rae_slice,timed_endpoints,73758
rae_slice,wire_length_um,582167
rae_slice_eco1,bench_fragments_per_kcycle,1000
rae_slice_eco1,cell_area_um2,13488
rae_slice_eco1,core_area_um2,35263.2
rae_slice_eco1,die_area_um2,36079.1
rae_slice_eco1,excepted_endpoints,0
rae_slice_eco1,exceptions,2
rae_slice_eco1,hold_slack_ns,0.001534
rae_slice_eco1,period_ns,1.111
rae_slice_eco1,power_mw,44.1282
rae_slice_eco1,setup_slack_ns,0.017874
rae_slice_eco1,synth_cells,65555
rae_slice_eco1,timed_endpoints,73758
rae_slice_eco1,wire_length_um,582857
rae_top,bench_fragments_per_kcycle,1000
rae_top,cell_area_um2,9377.36
rae_top,core_area_um2,211174
rae_top,die_area_um2,213669
rae_top,excepted_endpoints,686
rae_top,exceptions,10
rae_top,hold_slack_ns,0.004819
rae_top,max_delays_ns,1.111
rae_top,period_ns,1.111
rae_top,power_mw,218.288
rae_top,setup_slack_ns,0.005925
rae_top,synth_cells,31394
rae_top,timed_endpoints,60232
rae_top,wire_length_um,1.26377e+06
