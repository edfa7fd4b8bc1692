name,figure,value
rsc_slice,bench_desc_per_kcycle,2000
rsc_slice,cell_area_um2,11360.9
rsc_slice,core_area_um2,27425.3
rsc_slice,die_area_um2,28914.6
rsc_slice,excepted_endpoints,0
rsc_slice,exceptions,2
rsc_slice,hold_slack_ns,-0.017035
rsc_slice,period_ns,0.909
rsc_slice,power_mw,159.179
rsc_slice,setup_slack_ns,-0.079907
rsc_slice,synth_cells,51731
rsc_slice,timed_endpoints,56452
rsc_slice,wire_length_um,737930
