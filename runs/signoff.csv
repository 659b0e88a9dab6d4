name,figure,value
fhrx,bench_drain_res_per_cycle,2
fhrx,bench_ingest_lost_res,0
fhrx,cell_area_um2,10309.2
fhrx,core_area_um2,268461
fhrx,die_area_um2,272957
fhrx,excepted_endpoints,108
fhrx,exceptions,11
fhrx,hold_slack_ns,0.010089
fhrx,max_delays_ns,12.4
fhrx,period_ns,1
fhrx,power_mw,144.161
fhrx,setup_slack_ns,0.050914
fhrx,synth_cells,46771
fhrx,timed_endpoints,74917
fhrx,wire_length_um,999416
fhrx_port,bench_drain_res_per_cycle,2
fhrx_port,bench_ingest_lost_res,0
fhrx_port,cell_area_um2,3986.36
fhrx_port,core_area_um2,6948.01
fhrx_port,die_area_um2,7334.21
fhrx_port,excepted_endpoints,340
fhrx_port,exceptions,13
fhrx_port,hold_slack_ns,0.011514
fhrx_port,max_delays_ns,12.4
fhrx_port,period_ns,1
fhrx_port,power_mw,5.84378
fhrx_port,setup_slack_ns,0.117533
fhrx_port,synth_cells,19291
fhrx_port,timed_endpoints,29395
fhrx_port,wire_length_um,104663
