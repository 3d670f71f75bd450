name,figure,value
srp_port,bench_descriptor_latency_cycles,13
srp_port,bench_ingress_beats_per_1000_cycles,1000
srp_port,bench_mbist_window_end_ns,9753
srp_port,bench_mbist_window_start_ns,7753
srp_port,cell_area_um2,10565.4
srp_port,core_area_um2,25968.7
srp_port,die_area_um2,26293
srp_port,excepted_endpoints,0
srp_port,exceptions,8
srp_port,hold_slack_ns,0.006383
srp_port,period_ns,1
srp_port,power_mw,41.9106
srp_port,setup_slack_ns,0.005062
srp_port,synth_cells,74392
srp_port,timed_endpoints,91764
srp_port,wire_length_um,546344
srp_port-mbist,bench_descriptor_latency_cycles,13
srp_port-mbist,bench_ingress_beats_per_1000_cycles,1000
srp_port-mbist,bench_mbist_window_end_ns,10133
srp_port-mbist,bench_mbist_window_start_ns,8133
srp_port-mbist,cell_area_um2,10565.4
srp_port-mbist,core_area_um2,25968.7
srp_port-mbist,die_area_um2,26293
srp_port-mbist,excepted_endpoints,0
srp_port-mbist,exceptions,8
srp_port-mbist,hold_slack_ns,0.006383
srp_port-mbist,period_ns,1
srp_port-mbist,power_mw,33.4197
srp_port-mbist,setup_slack_ns,0.005062
srp_port-mbist,synth_cells,74392
srp_port-mbist,timed_endpoints,91764
srp_port-mbist,wire_length_um,546344
srp_top,bench_descriptor_latency_cycles,13
srp_top,bench_ingress_beats_per_1000_cycles,1000
srp_top,bench_mbist_window_end_ns,9753
srp_top,bench_mbist_window_start_ns,7753
srp_top,cell_area_um2,3891.5
srp_top,core_area_um2,135829
srp_top,die_area_um2,136618
srp_top,die_aspect,2
srp_top,excepted_endpoints,324
srp_top,exceptions,36
srp_top,hold_slack_ns,0.002835
srp_top,max_delays_ns,1
srp_top,period_ns,1
srp_top,power_mw,193.665
srp_top,setup_slack_ns,-0.904188
srp_top,synth_cells,18696
srp_top,timed_endpoints,42534
srp_top,wire_length_um,540177
srp_top-mbist,bench_descriptor_latency_cycles,13
srp_top-mbist,bench_ingress_beats_per_1000_cycles,1000
srp_top-mbist,bench_mbist_window_end_ns,10133
srp_top-mbist,bench_mbist_window_start_ns,8133
srp_top-mbist,cell_area_um2,3891.5
srp_top-mbist,core_area_um2,135829
srp_top-mbist,die_area_um2,136618
srp_top-mbist,die_aspect,2
srp_top-mbist,excepted_endpoints,324
srp_top-mbist,exceptions,36
srp_top-mbist,hold_slack_ns,0.002835
srp_top-mbist,max_delays_ns,1
srp_top-mbist,period_ns,1
srp_top-mbist,power_mw,154.159
srp_top-mbist,setup_slack_ns,-0.904188
srp_top-mbist,synth_cells,18696
srp_top-mbist,timed_endpoints,42534
srp_top-mbist,wire_length_um,540177
