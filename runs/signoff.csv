name,figure,value
wce,bench_band_end_ns,2.67975e+06
wce,bench_band_start_ns,2.67876e+06
wce,bench_beats_per_cycle,1
wce,bench_peak_cycles,90
wce,bench_peak_end_ns,2.67972e+06
wce,bench_peak_start_ns,2.67885e+06
wce,cell_area_um2,889072
wce,core_area_um2,5.9481e+06
wce,die_area_um2,6.1617e+06
wce,excepted_endpoints,31250
wce,exceptions,9
wce,hold_slack_ns,0.05857
wce,max_delays_ns,69.124
wce,period_ns,9.708
wce,power_mw,43.3961
wce,setup_slack_ns,1.04282
wce,synth_cells,33274
wce,timed_endpoints,70821
wce,wire_length_um,4.26887e+06
wce_s16,bench_band_end_ns,2.68008e+06
wce_s16,bench_band_start_ns,2.67876e+06
wce_s16,bench_beats_per_cycle,1
wce_s16,bench_peak_cycles,90
wce_s16,bench_peak_end_ns,2.67972e+06
wce_s16,bench_peak_start_ns,2.67885e+06
wce_s16,cell_area_um2,993527
wce_s16,core_area_um2,5.9481e+06
wce_s16,die_area_um2,6.1617e+06
wce_s16,excepted_endpoints,35890
wce_s16,exceptions,9
wce_s16,hold_slack_ns,0.037412
wce_s16,max_delays_ns,69.124
wce_s16,period_ns,9.708
wce_s16,power_mw,42.1515
wce_s16,setup_slack_ns,1.27258
wce_s16,synth_cells,37605
wce_s16,timed_endpoints,81249
wce_s16,wire_length_um,4.54596e+06
