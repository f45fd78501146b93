name,figure,value
cagayan,bench_coder_toggle_share,0.495
cagayan,bench_escape_share,0.125
cagayan,bench_latency_cycles,8
cagayan,bench_mhits_per_s,66.6
cagayan,bench_swap_share_pair0,1
cagayan,bench_swap_share_pair1,1
cagayan,bench_swap_share_pair2,1
cagayan,bench_swap_share_pair3,1
cagayan,bench_swap_share_quad0,1
cagayan,bench_swap_share_quad1,1
cagayan,bench_swap_share_root,1
cagayan,bench_tree_toggle_share,0.475
cagayan,bench_virus_mhits_per_s,50.02
cagayan,cell_area_um2,807359
cagayan,core_area_um2,3.61599e+06
cagayan,die_area_um2,6.9696e+06
cagayan,excepted_endpoints,2128
cagayan,exceptions,24
cagayan,hold_slack_ns,0.049607
cagayan,max_delays_ns,7.299
cagayan,multicycles,3
cagayan,period_ns,7.299
cagayan,power_mw,77.3556
cagayan,setup_slack_ns,0.115708
cagayan,synth_cells,33567
cagayan,timed_endpoints,51090
cagayan,wire_length_um,3.05882e+06
cagayan_150,bench_coder_toggle_share,0.495
cagayan_150,bench_escape_share,0.125
cagayan_150,bench_latency_cycles,8
cagayan_150,bench_mhits_per_s,66.6
cagayan_150,bench_swap_share_pair0,1
cagayan_150,bench_swap_share_pair1,1
cagayan_150,bench_swap_share_pair2,1
cagayan_150,bench_swap_share_pair3,1
cagayan_150,bench_swap_share_quad0,1
cagayan_150,bench_swap_share_quad1,1
cagayan_150,bench_swap_share_root,1
cagayan_150,bench_tree_toggle_share,0.475
cagayan_150,bench_virus_mhits_per_s,50.02
cagayan_150,cell_area_um2,807359
cagayan_150,core_area_um2,3.61599e+06
cagayan_150,die_area_um2,6.9696e+06
cagayan_150,excepted_endpoints,2128
cagayan_150,exceptions,24
cagayan_150,hold_slack_ns,0.049601
cagayan_150,max_delays_ns,6.667
cagayan_150,multicycles,3
cagayan_150,period_ns,6.667
cagayan_150,power_mw,79.9467
cagayan_150,setup_slack_ns,0.115712
cagayan_150,synth_cells,33567
cagayan_150,timed_endpoints,51090
cagayan_150,wire_length_um,3.05929e+06
cagayan_eco,bench_coder_toggle_share,0.495
cagayan_eco,bench_escape_share,0.125
cagayan_eco,bench_latency_cycles,8
cagayan_eco,bench_mhits_per_s,66.6
cagayan_eco,bench_swap_share_pair0,1
cagayan_eco,bench_swap_share_pair1,1
cagayan_eco,bench_swap_share_pair2,1
cagayan_eco,bench_swap_share_pair3,1
cagayan_eco,bench_swap_share_quad0,1
cagayan_eco,bench_swap_share_quad1,1
cagayan_eco,bench_swap_share_root,1
cagayan_eco,bench_tree_toggle_share,0.475
cagayan_eco,bench_virus_mhits_per_s,50.02
cagayan_eco,cell_area_um2,807359
cagayan_eco,core_area_um2,3.61599e+06
cagayan_eco,die_area_um2,6.9696e+06
cagayan_eco,excepted_endpoints,2128
cagayan_eco,exceptions,24
cagayan_eco,hold_slack_ns,0.049601
cagayan_eco,max_delays_ns,7.299
cagayan_eco,multicycles,3
cagayan_eco,period_ns,7.299
cagayan_eco,power_mw,77.3638
cagayan_eco,setup_slack_ns,0.115712
cagayan_eco,synth_cells,33567
cagayan_eco,timed_endpoints,51090
cagayan_eco,wire_length_um,3.05929e+06
