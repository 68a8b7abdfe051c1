name,figure,value
remosaic,bench_active_end_ns,1.11569e+07
remosaic,bench_active_start_ns,62816
remosaic,bench_idle_end_ns,1.14356e+07
remosaic,bench_idle_start_ns,1.11932e+07
remosaic,bench_row_pair_cycles,1280
remosaic,cell_area_um2,387311
remosaic,core_area_um2,4.0046e+06
remosaic,die_area_um2,4.09302e+06
remosaic,excepted_endpoints,1898
remosaic,exceptions,11
remosaic,hold_slack_ns,0.09955
remosaic,max_delays_ns,60.121
remosaic,period_ns,12.121
remosaic,power_mw,145.379
remosaic,setup_slack_ns,1.01779
remosaic,synth_cells,24900
remosaic,timed_endpoints,25074
remosaic,wire_length_um,2.27398e+06
