name,figure,value
edp_slice,bench_merge_width,4
edp_slice,bench_row_beats_per_kcycle,1000
edp_slice,bench_sort_cycles,1946
edp_slice,cell_area_um2,6027.36
edp_slice,core_area_um2,82555.2
edp_slice,die_area_um2,82675.1
edp_slice,excepted_endpoints,172
edp_slice,exceptions,9
edp_slice,hold_slack_ns,0.008185
edp_slice,max_delays_ns,14.8889
edp_slice,period_ns,0.8889
edp_slice,power_mw,115.659
edp_slice,setup_slack_ns,0.021142
edp_slice,sort_cycles_over_bound,-358
edp_slice,synth_cells,26341
edp_slice,timed_endpoints,40814
edp_slice,wire_length_um,481295
edp_tile,bench_merge_width,4
edp_tile,bench_row_beats_per_kcycle,1000
edp_tile,bench_sort_cycles,1946
edp_tile,cell_area_um2,3868.42
edp_tile,core_area_um2,14177
edp_tile,die_area_um2,14742
edp_tile,excepted_endpoints,72
edp_tile,exceptions,4
edp_tile,hold_slack_ns,0.01223
edp_tile,max_delays_ns,10.8889
edp_tile,period_ns,0.8889
edp_tile,power_mw,23.1387
edp_tile,setup_slack_ns,0.045847
edp_tile,synth_cells,24203
edp_tile,timed_endpoints,20664
edp_tile,wire_length_um,163252
