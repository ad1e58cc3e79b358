name,figure,value
monal_pe,bench_peak_end_ns,1.36557e+07
monal_pe,bench_peak_start_ns,1.36271e+07
monal_pe,bench_search_cycles,2103
monal_pe,cell_area_um2,910740
monal_pe,core_area_um2,7.25612e+06
monal_pe,die_area_um2,7.71519e+06
monal_pe,excepted_endpoints,944
monal_pe,exceptions,14
monal_pe,hold_slack_ns,0.108336
monal_pe,max_delays_ns,8
monal_pe,period_ns,8
monal_pe,power_mw,266.709
monal_pe,setup_slack_ns,0.318894
monal_pe,synth_cells,39998
monal_pe,timed_endpoints,59907
monal_pe,wire_length_um,3.93818e+06
search_partition,bench_peak_end_ns,1.36557e+07
search_partition,bench_peak_start_ns,1.36271e+07
search_partition,bench_search_cycles,2103
search_partition,cell_area_um2,478347
search_partition,core_area_um2,1.28716e+06
search_partition,die_area_um2,1.30517e+06
search_partition,excepted_endpoints,0
search_partition,exceptions,4
search_partition,hold_slack_ns,0.146168
search_partition,period_ns,8
search_partition,power_mw,50.9965
search_partition,setup_slack_ns,1.39775
search_partition,synth_cells,21862
search_partition,timed_endpoints,18428
search_partition,wire_length_um,1.78551e+06
