name,figure,value
vault_engine,bench_channels,4
vault_engine,bench_vault_mbps,791.6
vault_engine,cell_area_um2,527183
vault_engine,core_area_um2,5.77439e+06
vault_engine,die_area_um2,5.93647e+06
vault_engine,excepted_endpoints,2085
vault_engine,exceptions,29
vault_engine,hold_slack_ns,0.097541
vault_engine,max_delays_ns,10
vault_engine,multicycles,0
vault_engine,period_ns,13.333
vault_engine,power_mw,141.536
vault_engine,setup_slack_ns,0.197385
vault_engine,synth_cells,31236
vault_engine,timed_endpoints,67782
vault_engine,vault_mbps_per_channel,197.9
vault_engine,wire_length_um,4.35682e+06
vault_engine_eco1,bench_channels,4
vault_engine_eco1,bench_vault_mbps,791.6
vault_engine_eco1,cell_area_um2,507407
vault_engine_eco1,core_area_um2,5.77439e+06
vault_engine_eco1,die_area_um2,5.93647e+06
vault_engine_eco1,excepted_endpoints,4185
vault_engine_eco1,exceptions,21
vault_engine_eco1,hold_slack_ns,0.031918
vault_engine_eco1,max_delays_ns,10
vault_engine_eco1,period_ns,13.333
vault_engine_eco1,power_mw,135.428
vault_engine_eco1,setup_slack_ns,0.367243
vault_engine_eco1,synth_cells,29384
vault_engine_eco1,timed_endpoints,62518
vault_engine_eco1,vault_mbps_per_channel,197.9
vault_engine_eco1,wire_length_um,4.24287e+06
vault_engine_sg2,bench_channels,4
vault_engine_sg2,bench_vault_mbps,1055.7
vault_engine_sg2,cell_area_um2,527183
vault_engine_sg2,core_area_um2,5.77439e+06
vault_engine_sg2,die_area_um2,5.93647e+06
vault_engine_sg2,excepted_endpoints,2085
vault_engine_sg2,exceptions,29
vault_engine_sg2,hold_slack_ns,0.097541
vault_engine_sg2,max_delays_ns,17.5
vault_engine_sg2,multicycles,0
vault_engine_sg2,period_ns,13.333
vault_engine_sg2,power_mw,146.231
vault_engine_sg2,setup_slack_ns,0.057444
vault_engine_sg2,synth_cells,31236
vault_engine_sg2,timed_endpoints,67782
vault_engine_sg2,vault_mbps_per_channel,263.925
vault_engine_sg2,wire_length_um,4.35682e+06
