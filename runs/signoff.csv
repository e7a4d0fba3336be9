name,figure,value
wce,bench_beats_per_cycle,1
wce,bench_peak_end_ns,2.67975e+06
wce,bench_peak_start_ns,2.67876e+06
wce,cell_area_um2,902042
wce,core_area_um2,5.9481e+06
wce,die_area_um2,6.1617e+06
wce,excepted_endpoints,31250
wce,exceptions,9
wce,hold_slack_ns,0.108946
wce,max_delays_ns,69.124
wce,period_ns,9.708
wce,power_mw,39.4509
wce,setup_slack_ns,1.05899
wce,synth_cells,33201
wce,timed_endpoints,70821
wce,wire_length_um,4.45649e+06
