name,figure,value
remosaic,bench_active_end_ns,1.11569e+07
remosaic,bench_active_start_ns,62816
remosaic,bench_idle_end_ns,1.14356e+07
remosaic,bench_idle_start_ns,1.11932e+07
remosaic,bench_row_pair_cycles,1280
remosaic,cell_area_um2,392782
remosaic,core_area_um2,4.0046e+06
remosaic,die_area_um2,4.09302e+06
remosaic,excepted_endpoints,1976
remosaic,exceptions,11
remosaic,hold_slack_ns,0.086281
remosaic,max_delays_ns,60.121
remosaic,period_ns,12.121
remosaic,power_mw,98.9886
remosaic,setup_slack_ns,0.576107
remosaic,synth_cells,24969
remosaic,timed_endpoints,25291
remosaic,wire_length_um,2.27277e+06
remosaic_100mhz,bench_active_end_ns,9.20387e+06
remosaic_100mhz,bench_active_start_ns,51870
remosaic_100mhz,bench_idle_end_ns,9.43383e+06
remosaic_100mhz,bench_idle_start_ns,9.23383e+06
remosaic_100mhz,bench_row_pair_cycles,1280
remosaic_100mhz,cell_area_um2,424137
remosaic_100mhz,core_area_um2,4.0046e+06
remosaic_100mhz,die_area_um2,4.09302e+06
remosaic_100mhz,excepted_endpoints,1982
remosaic_100mhz,exceptions,11
remosaic_100mhz,hold_slack_ns,0.095724
remosaic_100mhz,max_delays_ns,58
remosaic_100mhz,period_ns,10
remosaic_100mhz,power_mw,110.966
remosaic_100mhz,setup_slack_ns,0.722157
remosaic_100mhz,synth_cells,27808
remosaic_100mhz,timed_endpoints,25441
remosaic_100mhz,wire_length_um,2.38009e+06
remosaic_full_white,bench_active_end_ns,1.11569e+07
remosaic_full_white,bench_active_start_ns,62816
remosaic_full_white,bench_idle_end_ns,1.14356e+07
remosaic_full_white,bench_idle_start_ns,1.11932e+07
remosaic_full_white,bench_row_pair_cycles,1280
remosaic_full_white,cell_area_um2,392782
remosaic_full_white,core_area_um2,4.0046e+06
remosaic_full_white,die_area_um2,4.09302e+06
remosaic_full_white,excepted_endpoints,1976
remosaic_full_white,exceptions,11
remosaic_full_white,hold_slack_ns,0.087012
remosaic_full_white,max_delays_ns,60.121
remosaic_full_white,period_ns,12.121
remosaic_full_white,power_mw,98.9888
remosaic_full_white,setup_slack_ns,0.57534
remosaic_full_white,synth_cells,25047
remosaic_full_white,timed_endpoints,25291
remosaic_full_white,wire_length_um,2.27382e+06
remosaic_low,bench_active_end_ns,9.20387e+06
remosaic_low,bench_active_start_ns,51870
remosaic_low,bench_idle_end_ns,9.43383e+06
remosaic_low,bench_idle_start_ns,9.23383e+06
remosaic_low,bench_row_pair_cycles,1280
remosaic_low,cell_area_um2,475352
remosaic_low,core_area_um2,4.0146e+06
remosaic_low,die_area_um2,4.11224e+06
remosaic_low,excepted_endpoints,1976
remosaic_low,exceptions,11
remosaic_low,hold_slack_ns,0.10569
remosaic_low,max_delays_ns,58
remosaic_low,period_ns,10
remosaic_low,power_mw,117.881
remosaic_low,setup_slack_ns,0.057047
remosaic_low,synth_cells,27808
remosaic_low,timed_endpoints,25441
remosaic_low,wire_length_um,3.05741e+06
