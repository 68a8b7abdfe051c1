name,figure,value
remosaic,bench_active_end_ns,1.11569e+07
remosaic,bench_active_start_ns,62816
remosaic,bench_idle_end_ns,1.14356e+07
remosaic,bench_idle_start_ns,1.11931e+07
remosaic,bench_row_pair_cycles,1280
remosaic,cell_area_um2,336046
remosaic,core_area_um2,4.12169e+06
remosaic,die_area_um2,4.21093e+06
remosaic,excepted_endpoints,1878
remosaic,exceptions,11
remosaic,hold_slack_ns,0.110813
remosaic,max_delays_ns,60.121
remosaic,period_ns,12.121
remosaic,power_mw,140.546
remosaic,setup_slack_ns,0.15429
remosaic,synth_cells,23848
remosaic,timed_endpoints,21744
remosaic,wire_length_um,2.068e+06
