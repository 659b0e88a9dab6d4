name,figure,value
fhrx,bench_drain_res_per_cycle,2
fhrx,bench_ingest_lost_res,0
fhrx,cell_area_um2,10368.7
fhrx,core_area_um2,268575
fhrx,die_area_um2,273073
fhrx,excepted_endpoints,100
fhrx,exceptions,11
fhrx,hold_slack_ns,0.011005
fhrx,max_delays_ns,12.4
fhrx,period_ns,1
fhrx,power_mw,144.463
fhrx,setup_slack_ns,0.0218
fhrx,synth_cells,46044
fhrx,timed_endpoints,74913
fhrx,wire_length_um,1.03312e+06
fhrx_port,bench_drain_res_per_cycle,2
fhrx_port,bench_ingest_lost_res,0
fhrx_port,cell_area_um2,4004.37
fhrx_port,core_area_um2,6960.78
fhrx_port,die_area_um2,7347.45
fhrx_port,excepted_endpoints,332
fhrx_port,exceptions,13
fhrx_port,hold_slack_ns,0.011168
fhrx_port,max_delays_ns,12.4
fhrx_port,period_ns,1
fhrx_port,power_mw,5.8711
fhrx_port,setup_slack_ns,0.064646
fhrx_port,synth_cells,19340
fhrx_port,timed_endpoints,29410
fhrx_port,wire_length_um,103618
