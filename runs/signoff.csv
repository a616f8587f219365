name,figure,value
mandrel_chip,bench_latency_cycles,58
mandrel_chip,bench_lines_per_s,47348
mandrel_chip,bench_traffic_end_ns,1.79859e+06
mandrel_chip,bench_traffic_start_ns,1.38655e+06
mandrel_chip,cell_area_um2,739502
mandrel_chip,core_area_um2,3.9986e+06
mandrel_chip,die_area_um2,7.42977e+06
mandrel_chip,excepted_endpoints,666
mandrel_chip,exceptions,21
mandrel_chip,hold_slack_ns,0.118207
mandrel_chip,max_delays_ns,25.5
mandrel_chip,multicycles,1
mandrel_chip,period_ns,8.5
mandrel_chip,power_mw,32.507
mandrel_chip,setup_slack_ns,0.234348
mandrel_chip,synth_cells,41135
mandrel_chip,timed_endpoints,51601
mandrel_chip,wire_length_um,2.50987e+06
mandrel_chip-eco1,bench_latency_cycles,58
mandrel_chip-eco1,bench_lines_per_s,47348
mandrel_chip-eco1,bench_traffic_end_ns,1.79859e+06
mandrel_chip-eco1,bench_traffic_start_ns,1.38655e+06
mandrel_chip-eco1,cell_area_um2,740928
mandrel_chip-eco1,core_area_um2,3.9986e+06
mandrel_chip-eco1,die_area_um2,7.42977e+06
mandrel_chip-eco1,excepted_endpoints,666
mandrel_chip-eco1,exceptions,21
mandrel_chip-eco1,hold_slack_ns,0.118207
mandrel_chip-eco1,max_delays_ns,25.5
mandrel_chip-eco1,multicycles,1
mandrel_chip-eco1,period_ns,8.5
mandrel_chip-eco1,power_mw,32.5979
mandrel_chip-eco1,setup_slack_ns,0.234348
mandrel_chip-eco1,synth_cells,41521
mandrel_chip-eco1,timed_endpoints,51681
mandrel_chip-eco1,wire_length_um,2.52374e+06
mandrel_chip-eco2,bench_latency_cycles,58
mandrel_chip-eco2,bench_lines_per_s,47348
mandrel_chip-eco2,bench_traffic_end_ns,1.79859e+06
mandrel_chip-eco2,bench_traffic_start_ns,1.38655e+06
mandrel_chip-eco2,cell_area_um2,765742
mandrel_chip-eco2,core_area_um2,3.9986e+06
mandrel_chip-eco2,die_area_um2,7.42977e+06
mandrel_chip-eco2,excepted_endpoints,666
mandrel_chip-eco2,exceptions,21
mandrel_chip-eco2,hold_slack_ns,0.1134
mandrel_chip-eco2,max_delays_ns,25.5
mandrel_chip-eco2,multicycles,1
mandrel_chip-eco2,period_ns,8.5
mandrel_chip-eco2,power_mw,32.5986
mandrel_chip-eco2,setup_slack_ns,0.233053
mandrel_chip-eco2,synth_cells,41521
mandrel_chip-eco2,timed_endpoints,51681
mandrel_chip-eco2,wire_length_um,2.53344e+06
mandrel_chip-eco3,bench_latency_cycles,58
mandrel_chip-eco3,bench_lines_per_s,47348
mandrel_chip-eco3,bench_traffic_end_ns,1.79859e+06
mandrel_chip-eco3,bench_traffic_start_ns,1.38655e+06
mandrel_chip-eco3,cell_area_um2,765742
mandrel_chip-eco3,core_area_um2,3.9986e+06
mandrel_chip-eco3,die_area_um2,7.42977e+06
mandrel_chip-eco3,excepted_endpoints,666
mandrel_chip-eco3,exceptions,21
mandrel_chip-eco3,hold_slack_ns,0.1134
mandrel_chip-eco3,max_delays_ns,25.5
mandrel_chip-eco3,multicycles,1
mandrel_chip-eco3,period_ns,8.5
mandrel_chip-eco3,power_mw,32.6061
mandrel_chip-eco3,setup_slack_ns,0.23305
mandrel_chip-eco3,synth_cells,41814
mandrel_chip-eco3,timed_endpoints,51681
mandrel_chip-eco3,wire_length_um,2.54333e+06
mandrel_chip-eco4,bench_latency_cycles,58
mandrel_chip-eco4,bench_lines_per_s,47348
mandrel_chip-eco4,bench_traffic_end_ns,1.79859e+06
mandrel_chip-eco4,bench_traffic_start_ns,1.38655e+06
mandrel_chip-eco4,cell_area_um2,765742
mandrel_chip-eco4,core_area_um2,3.9986e+06
mandrel_chip-eco4,die_area_um2,7.42977e+06
mandrel_chip-eco4,excepted_endpoints,666
mandrel_chip-eco4,exceptions,21
mandrel_chip-eco4,hold_slack_ns,0.1134
mandrel_chip-eco4,max_delays_ns,25.5
mandrel_chip-eco4,multicycles,1
mandrel_chip-eco4,period_ns,8.5
mandrel_chip-eco4,power_mw,32.6099
mandrel_chip-eco4,setup_slack_ns,0.233049
mandrel_chip-eco4,synth_cells,41423
mandrel_chip-eco4,timed_endpoints,51691
mandrel_chip-eco4,wire_length_um,2.54335e+06
