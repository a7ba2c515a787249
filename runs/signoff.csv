name,figure,value
mvf_fitter,bench_event_cycles,1441
mvf_fitter,bench_turnaround_cycles,40
mvf_fitter,cell_area_um2,20257.2
mvf_fitter,core_area_um2,66756
mvf_fitter,die_area_um2,67900.2
mvf_fitter,excepted_endpoints,196
mvf_fitter,exceptions,16
mvf_fitter,hold_slack_ns,-0.220943
mvf_fitter,max_delays_ns,1.176
mvf_fitter,period_ns,1.176
mvf_fitter,power_mw,80.5641
mvf_fitter,setup_slack_ns,0.001432
mvf_fitter,synth_cells,123139
mvf_fitter,timed_endpoints,77134
mvf_fitter,wire_length_um,635838
