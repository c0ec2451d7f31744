name,figure,value
cuillin_ical,bench_column_cycles,384
cuillin_ical,bench_cycles,49797
cuillin_ical,bench_output_beats,5376
cuillin_ical,bench_quiet_end_ns,344318
cuillin_ical,bench_quiet_start_ns,307975
cuillin_ical,cell_area_um2,811046
cuillin_ical,core_area_um2,2.21926e+06
cuillin_ical,die_area_um2,2.24536e+06
cuillin_ical,excepted_endpoints,240
cuillin_ical,exceptions,14
cuillin_ical,hold_slack_ns,0.050862
cuillin_ical,max_delays_ns,7.27
cuillin_ical,period_ns,7.27
cuillin_ical,power_mw,14.3294
cuillin_ical,setup_slack_ns,0.134365
cuillin_ical,synth_cells,45591
cuillin_ical,timed_endpoints,28371
cuillin_ical,wire_length_um,3.37539e+06
