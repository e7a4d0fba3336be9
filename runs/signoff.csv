name,figure,value
wce,bench_band_end_ns,2.67973e+06
wce,bench_band_start_ns,2.67874e+06
wce,bench_beats_per_cycle,1
wce,bench_peak_cycles,90
wce,bench_peak_end_ns,2.6797e+06
wce,bench_peak_start_ns,2.67883e+06
wce,cell_area_um2,885213
wce,core_area_um2,5.9481e+06
wce,die_area_um2,6.1617e+06
wce,excepted_endpoints,31082
wce,exceptions,9
wce,hold_slack_ns,0.072694
wce,max_delays_ns,69.124
wce,period_ns,9.708
wce,power_mw,43.0359
wce,setup_slack_ns,1.1595
wce,synth_cells,33235
wce,timed_endpoints,70788
wce,wire_length_um,4.2824e+06
wce_s16,bench_band_end_ns,2.68006e+06
wce_s16,bench_band_start_ns,2.67874e+06
wce_s16,bench_beats_per_cycle,1
wce_s16,bench_peak_cycles,90
wce_s16,bench_peak_end_ns,2.6797e+06
wce_s16,bench_peak_start_ns,2.67883e+06
wce_s16,cell_area_um2,1.01051e+06
wce_s16,core_area_um2,5.9481e+06
wce_s16,die_area_um2,6.1617e+06
wce_s16,excepted_endpoints,35722
wce_s16,exceptions,9
wce_s16,hold_slack_ns,0.055622
wce_s16,max_delays_ns,69.124
wce_s16,period_ns,9.708
wce_s16,power_mw,42.3194
wce_s16,setup_slack_ns,1.08757
wce_s16,synth_cells,37530
wce_s16,timed_endpoints,81216
wce_s16,wire_length_um,4.61282e+06
