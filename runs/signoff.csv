name,figure,value
mvf_fitter,bench_event_cycles,1441
mvf_fitter,bench_turnaround_cycles,40
mvf_fitter,cell_area_um2,20375.6
mvf_fitter,core_area_um2,66756
mvf_fitter,die_area_um2,67900.2
mvf_fitter,excepted_endpoints,350
mvf_fitter,exceptions,20
mvf_fitter,hold_slack_ns,0.002526
mvf_fitter,max_delays_ns,1.176
mvf_fitter,period_ns,1.176
mvf_fitter,power_mw,80.0625
mvf_fitter,setup_slack_ns,0.009881
mvf_fitter,synth_cells,121978
mvf_fitter,timed_endpoints,77134
mvf_fitter,wire_length_um,637736
