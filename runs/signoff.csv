name,figure,value
dfc_core,bench_cycles,21948
dfc_core,bench_half_rate_end_ns,15153
dfc_core,bench_half_rate_start_ns,9265
dfc_core,bench_idle_end_ns,9969
dfc_core,bench_idle_start_ns,7302
dfc_core,bench_sample_cycles,552
dfc_core,bench_sustained_end_ns,17519
dfc_core,bench_sustained_start_ns,10158
dfc_core,cell_area_um2,11785.1
dfc_core,core_area_um2,140061
dfc_core,die_area_um2,143327
dfc_core,excepted_endpoints,340
dfc_core,exceptions,20
dfc_core,hold_slack_ns,0.002475
dfc_core,max_delays_ns,15.889
dfc_core,period_ns,0.889
dfc_core,power_mw,180.295
dfc_core,setup_slack_ns,0.008382
dfc_core,synth_cells,42998
dfc_core,timed_endpoints,68924
dfc_core,wire_length_um,1.07371e+06
dfc_tile,bench_cycles,21948
dfc_tile,bench_half_rate_end_ns,15153
dfc_tile,bench_half_rate_start_ns,9265
dfc_tile,bench_idle_end_ns,9969
dfc_tile,bench_idle_start_ns,7302
dfc_tile,bench_sample_cycles,552
dfc_tile,bench_sustained_end_ns,17519
dfc_tile,bench_sustained_start_ns,10158
dfc_tile,cell_area_um2,1490.66
dfc_tile,core_area_um2,2412.09
dfc_tile,die_area_um2,2628.92
dfc_tile,excepted_endpoints,0
dfc_tile,exceptions,4
dfc_tile,hold_slack_ns,0.005714
dfc_tile,period_ns,0.889
dfc_tile,power_mw,5.46742
dfc_tile,setup_slack_ns,0.01861
dfc_tile,synth_cells,10395
dfc_tile,timed_endpoints,5378
dfc_tile,wire_length_um,37421.8
