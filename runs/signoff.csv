name,figure,value
tmx_port,bench_net_gbps,108.11
tmx_port,cell_area_um2,5745.86
tmx_port,core_area_um2,9667.12
tmx_port,die_area_um2,10070.2
tmx_port,excepted_endpoints,286
tmx_port,exceptions,10
tmx_port,hold_slack_ns,0.009572
tmx_port,max_delays_ns,0.888
tmx_port,period_ns,0.888
tmx_port,power_mw,7.94421
tmx_port,setup_slack_ns,0.035125
tmx_port,synth_cells,22834
tmx_port,timed_endpoints,43029
tmx_port,wire_length_um,202736
tmx_port_1200,bench_net_gbps,115.38
tmx_port_1200,cell_area_um2,5736.87
tmx_port_1200,core_area_um2,9667.12
tmx_port_1200,die_area_um2,10070.2
tmx_port_1200,excepted_endpoints,286
tmx_port_1200,exceptions,10
tmx_port_1200,hold_slack_ns,0.010617
tmx_port_1200,max_delays_ns,0.832
tmx_port_1200,period_ns,0.832
tmx_port_1200,power_mw,8.28668
tmx_port_1200,setup_slack_ns,0.053943
tmx_port_1200,synth_cells,22932
tmx_port_1200,timed_endpoints,43029
tmx_port_1200,wire_length_um,201887
tmx_top,bench_net_gbps,108.11
tmx_top,cell_area_um2,1578.47
tmx_top,core_area_um2,114181
tmx_top,die_area_um2,116248
tmx_top,excepted_endpoints,2120
tmx_top,exceptions,12
tmx_top,hold_slack_ns,-0.148707
tmx_top,max_delays_ns,0.888
tmx_top,period_ns,0.888
tmx_top,power_mw,107.142
tmx_top,setup_slack_ns,-0.128484
tmx_top,synth_cells,3767
tmx_top,timed_endpoints,13757
tmx_top,wire_length_um,528876
tmx_top_1200,bench_net_gbps,115.38
tmx_top_1200,cell_area_um2,1730.08
tmx_top_1200,core_area_um2,114181
tmx_top_1200,die_area_um2,116248
tmx_top_1200,excepted_endpoints,2120
tmx_top_1200,exceptions,12
tmx_top_1200,hold_slack_ns,-0.224998
tmx_top_1200,max_delays_ns,0.832
tmx_top_1200,period_ns,0.832
tmx_top_1200,power_mw,115.419
tmx_top_1200,setup_slack_ns,-0.201571
tmx_top_1200,synth_cells,3776
tmx_top_1200,timed_endpoints,13757
tmx_top_1200,wire_length_um,539542
tmx_top_eco1,bench_net_gbps,108.11
tmx_top_eco1,cell_area_um2,1578.33
tmx_top_eco1,core_area_um2,114181
tmx_top_eco1,die_area_um2,116248
tmx_top_eco1,excepted_endpoints,2120
tmx_top_eco1,exceptions,12
tmx_top_eco1,hold_slack_ns,-0.148707
tmx_top_eco1,max_delays_ns,0.888
tmx_top_eco1,period_ns,0.888
tmx_top_eco1,power_mw,107.141
tmx_top_eco1,setup_slack_ns,-0.128484
tmx_top_eco1,synth_cells,3779
tmx_top_eco1,timed_endpoints,13757
tmx_top_eco1,wire_length_um,529266
