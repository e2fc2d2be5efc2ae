name,figure,value
tmx_port,bench_net_gbps,108.11
tmx_port,cell_area_um2,5697.48
tmx_port,core_area_um2,8280.51
tmx_port,die_area_um2,8654.69
tmx_port,excepted_endpoints,286
tmx_port,exceptions,10
tmx_port,hold_slack_ns,0.008483
tmx_port,max_delays_ns,0.888
tmx_port,period_ns,0.888
tmx_port,power_mw,7.88327
tmx_port,setup_slack_ns,0.073106
tmx_port,synth_cells,22834
tmx_port,timed_endpoints,43029
tmx_port,wire_length_um,200626
tmx_top,bench_net_gbps,108.11
tmx_top,cell_area_um2,1709.55
tmx_top,core_area_um2,106144
tmx_top,die_area_um2,108138
tmx_top,excepted_endpoints,2186
tmx_top,exceptions,12
tmx_top,hold_slack_ns,-0.24902
tmx_top,max_delays_ns,0.888
tmx_top,period_ns,0.888
tmx_top,power_mw,107.268
tmx_top,setup_slack_ns,-0.205558
tmx_top,synth_cells,3750
tmx_top,timed_endpoints,13757
tmx_top,wire_length_um,519473
