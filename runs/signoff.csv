name,figure,value
corowa_mtb,bench_cycles_per_permutation,35.55
corowa_mtb,cell_area_um2,9951.74
corowa_mtb,core_area_um2,222217
corowa_mtb,die_area_um2,223710
corowa_mtb,excepted_endpoints,1544
corowa_mtb,exceptions,9
corowa_mtb,hold_slack_ns,0.006451
corowa_mtb,max_delays_ns,0.9
corowa_mtb,period_ns,0.909
corowa_mtb,power_mw,441.715
corowa_mtb,setup_slack_ns,0.029501
corowa_mtb,synth_cells,43287
corowa_mtb,timed_endpoints,53248
corowa_mtb,wire_length_um,1.12982e+06
corowa_mtb-eco,bench_cycles_per_permutation,35.52
corowa_mtb-eco,cell_area_um2,9951.74
corowa_mtb-eco,core_area_um2,222217
corowa_mtb-eco,die_area_um2,223710
corowa_mtb-eco,excepted_endpoints,1544
corowa_mtb-eco,exceptions,9
corowa_mtb-eco,hold_slack_ns,0.006451
corowa_mtb-eco,max_delays_ns,0.9
corowa_mtb-eco,period_ns,0.909
corowa_mtb-eco,power_mw,443.276
corowa_mtb-eco,setup_slack_ns,0.029501
corowa_mtb-eco,synth_cells,43287
corowa_mtb-eco,timed_endpoints,53248
corowa_mtb-eco,wire_length_um,1.12982e+06
mtb_core,bench_cycles_per_permutation,35.55
mtb_core,cell_area_um2,12763.2
mtb_core,core_area_um2,23216.6
mtb_core,die_area_um2,23479.5
mtb_core,excepted_endpoints,0
mtb_core,exceptions,2
mtb_core,hold_slack_ns,0.006335
mtb_core,period_ns,0.909
mtb_core,power_mw,69.3028
mtb_core,setup_slack_ns,0.026028
mtb_core,synth_cells,82475
mtb_core,timed_endpoints,46756
mtb_core,wire_length_um,640495
mtb_core-eco,bench_cycles_per_permutation,35.52
mtb_core-eco,cell_area_um2,12778
mtb_core-eco,core_area_um2,23216.6
mtb_core-eco,die_area_um2,23479.5
mtb_core-eco,excepted_endpoints,0
mtb_core-eco,exceptions,2
mtb_core-eco,hold_slack_ns,0.006335
mtb_core-eco,period_ns,0.909
mtb_core-eco,power_mw,69.5594
mtb_core-eco,setup_slack_ns,0.025102
mtb_core-eco,synth_cells,82080
mtb_core-eco,timed_endpoints,46816
mtb_core-eco,wire_length_um,641391
