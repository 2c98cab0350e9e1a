name,figure,value
litija_isc,bench_fill_lines_per_cycle,4
litija_isc,bench_hit_cycles,4
litija_isc,bench_hit_gbps,271.474
litija_isc,bench_miss_cycles,8
litija_isc,cell_area_um2,18371
litija_isc,core_area_um2,94401.6
litija_isc,die_area_um2,97485.6
litija_isc,excepted_endpoints,4628
litija_isc,exceptions,14
litija_isc,hold_slack_ns,-0.007709
litija_isc,max_delays_ns,0.943
litija_isc,period_ns,0.943
litija_isc,power_mw,157.42
litija_isc,setup_slack_ns,-0.040993
litija_isc,synth_cells,98401
litija_isc,timed_endpoints,93372
litija_isc,wire_length_um,1.73271e+06
