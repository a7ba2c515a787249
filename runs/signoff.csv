name,figure,value
mvf_fitter,bench_event_cycles,1441
mvf_fitter,bench_turnaround_cycles,40
mvf_fitter,cell_area_um2,17771.5
mvf_fitter,core_area_um2,61241.6
mvf_fitter,die_area_um2,62337.7
mvf_fitter,excepted_endpoints,350
mvf_fitter,exceptions,20
mvf_fitter,hold_slack_ns,0.006367
mvf_fitter,max_delays_ns,1.176
mvf_fitter,period_ns,1.176
mvf_fitter,power_mw,70.41
mvf_fitter,setup_slack_ns,0.018452
mvf_fitter,synth_cells,114167
mvf_fitter,timed_endpoints,58792
mvf_fitter,wire_length_um,582197
