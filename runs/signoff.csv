name,figure,value
mvf_fitter,bench_event_cycles,1441
mvf_fitter,bench_turnaround_cycles,40
mvf_fitter,cell_area_um2,18314.5
mvf_fitter,core_area_um2,61241.6
mvf_fitter,die_area_um2,62337.7
mvf_fitter,excepted_endpoints,504
mvf_fitter,exceptions,25
mvf_fitter,hold_slack_ns,0.005761
mvf_fitter,max_delays_ns,1.176
mvf_fitter,period_ns,1.176
mvf_fitter,power_mw,70.7654
mvf_fitter,setup_slack_ns,0.003968
mvf_fitter,synth_cells,117460
mvf_fitter,timed_endpoints,109243
mvf_fitter,wire_length_um,633921
