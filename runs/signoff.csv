name,figure,value
batroun_dau,bench_admit_burst_interval,2
batroun_dau,bench_admit_interval,2
batroun_dau,bench_correction_cycles,5
batroun_dau,bench_cpl_interval,2
batroun_dau,bench_cycles,12386
batroun_dau,bench_late_held_pairs,33
batroun_dau,bench_late_held_worst,8
batroun_dau,bench_one_die_burst_interval,2
batroun_dau,bench_one_die_interval,6
batroun_dau,bench_saturated_end_ns,71861
batroun_dau,bench_saturated_start_ns,11801
batroun_dau,cell_area_um2,1.60176e+06
batroun_dau,core_area_um2,3.54005e+06
batroun_dau,die_area_um2,3.70975e+06
batroun_dau,excepted_endpoints,560
batroun_dau,exceptions,11
batroun_dau,hold_slack_ns,0.028327
batroun_dau,max_delays_ns,7.5
batroun_dau,period_ns,7.5
batroun_dau,power_mw,96.6279
batroun_dau,setup_slack_ns,0.279877
batroun_dau,synth_cells,99438
batroun_dau,timed_endpoints,45758
batroun_dau,wire_length_um,5.91855e+06
batroun_dau_flight,bench_admit_burst_interval,2
batroun_dau_flight,bench_admit_interval,2
batroun_dau_flight,bench_correction_cycles,5
batroun_dau_flight,bench_cpl_interval,2
batroun_dau_flight,bench_cycles,12386
batroun_dau_flight,bench_late_held_pairs,33
batroun_dau_flight,bench_late_held_worst,8
batroun_dau_flight,bench_one_die_burst_interval,2
batroun_dau_flight,bench_one_die_interval,6
batroun_dau_flight,bench_saturated_end_ns,71861
batroun_dau_flight,bench_saturated_start_ns,11801
batroun_dau_flight,cell_area_um2,1.60998e+06
batroun_dau_flight,core_area_um2,3.54005e+06
batroun_dau_flight,die_area_um2,3.70975e+06
batroun_dau_flight,excepted_endpoints,560
batroun_dau_flight,exceptions,11
batroun_dau_flight,hold_slack_ns,0.016815
batroun_dau_flight,max_delays_ns,7.5
batroun_dau_flight,period_ns,7.5
batroun_dau_flight,power_mw,96.778
batroun_dau_flight,setup_slack_ns,0.335313
batroun_dau_flight,synth_cells,99438
batroun_dau_flight,timed_endpoints,45758
batroun_dau_flight,wire_length_um,5.92592e+06
