name,figure,value
wce,bench_beats_per_cycle,1
wce,bench_peak_end_ns,2.67975e+06
wce,bench_peak_start_ns,2.67876e+06
wce,cell_area_um2,933122
wce,core_area_um2,5.9481e+06
wce,die_area_um2,6.1617e+06
wce,excepted_endpoints,15416
wce,exceptions,9
wce,hold_slack_ns,0.114137
wce,max_delays_ns,69.124
wce,period_ns,9.708
wce,power_mw,57.1887
wce,setup_slack_ns,0.666753
wce,synth_cells,41520
wce,timed_endpoints,46742
wce,wire_length_um,3.75308e+06
