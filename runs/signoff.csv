name,figure,value
mtb_core,bench_cycles_per_permutation,35.55
mtb_core,cell_area_um2,12733.6
mtb_core,core_area_um2,23216.6
mtb_core,die_area_um2,23479.5
mtb_core,excepted_endpoints,0
mtb_core,exceptions,2
mtb_core,hold_slack_ns,0.006308
mtb_core,period_ns,0.909
mtb_core,power_mw,69.8367
mtb_core,setup_slack_ns,0.039492
mtb_core,synth_cells,80095
mtb_core,timed_endpoints,46708
mtb_core,wire_length_um,630448
