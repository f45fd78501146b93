run,flow,window_depth,constraints,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,instances,ddr_setup_slow_ns,ddr_hold_fast_ns,record
depth8,9f25006,8,scratch,place,-,-,-,-,not run,-,35424,-,-,01_window_depth.rst
depth7,9f25006,7,scratch,place,-,-,-,-,not run,-,33396,-,-,01_window_depth.rst
depth6,9f25006,6,scratch,place,-,-,-,-,not run,-,32476,-,-,01_window_depth.rst
depth5,9f25006,5,scratch,place,-,-,-,-,not run,-,30812,-,-,01_window_depth.rst
base,9f25006,5,functional+2,place,0.078,0.00,-0.193,0,not run,564962,31392,-1.993,-0.306,02_placement_mode.rst
timing_driven,e135e75+td,5,functional+2,place,-0.180,-0.31,-0.166,0,not run,561807,31537,-1.905,-0.288,02_placement_mode.rst
plain,e135e75,5,functional+2,place,-0.176,-0.25,-0.185,0,not run,574519,31008,-1.285,-0.228,02_placement_mode.rst
regions,d4c0c6f,5,functional+2,place,0.126,0.00,-0.208,0,not run,562789,31358,-0.723,-0.242,03_unit_regions.rst
final4,d4c0c6f,4,functional+2,place,-,-,-,-,not run,-,29659,-,-,01_window_depth.rst
final6,d4c0c6f,6,functional+2,place,-,-,-,-,not run,-,32980,-,-,01_window_depth.rst
final8,d4c0c6f,8,functional+2,place,-,-,-,-,not run,-,36466,-,-,01_window_depth.rst
committed,d4c0c6f,5,functional (first),floorplan (stopped),-,-,-,-,not run,-,-,-,-,04_placed_timing.rst
clocked_start,d4c0c6f,5,functional,place,-0.019,-,-0.210,0,not run,-,31654,-0.678,-0.250,05_wide_nets.rst
wide_trees,58dae07,5,functional,place,0.150,0.00,-0.185,0,not run,575277,31143,-0.670,-0.210,05_wide_nets.rst
tree_from_pads,scratch,5,functional,cts (trial),-,-,-,-,not run,-,-,-,-,06_clock_trunk.rst
trunk_balanced,3bc11e0,5,functional+scan_paths,cts,-0.571,-3.08,-0.259,-,not run,623869,35509,-0.571,-0.259,06_clock_trunk.rst
margin_0.3,ba86d21+0.3,5,functional,global route,-,-,-,1350,not run,-,-,-,-,07_routing.rst
routed,3bc11e0,5,functional+scan_paths,route,-0.266,-1.47,-0.303,0,0,649971,159860,-0.266,-0.303,07_routing.rst
gds_place_trial,f9a8a31,5,functional,place+fillers GDS,-,-,-,-,20086 fill + 1282 kit,-,159036,-,-,09_finishing.rst
gds_route_snapshot,08e26ac,5,functional,route GDS,-,-,-,-,1282 kit,-,159710,-,-,09_finishing.rst
ddr_edges,b144dac,5,functional+scan_paths,route,-0.346,-0.346,0.046,0,0,637464,160226,0.016,0.052,10_output_edges.rst
ddr_edges_rebuild,b144dac,5,functional+scan_paths,route,0.013,0.000,-0.010,0,0,649005,160493,-0.021,0.002,10_output_edges.rst
gds_route_snapshot2,9770ad9,5,functional,route GDS,-,-,-,-,0 (sign-off with extra rules),-,159860,-,-,09_finishing.rst
release_d5ee902,d5ee902,5,functional+scan_paths,route+GDS+sign-off,-0.314 (DDR; core +0.06),-,-0.071 (DDR),3 edges,0,649831,160445,-0.314,-0.071,13_release.rst
signoff_clean,802ae9c,5,functional+scan_paths,signoff from clean,-0.314,-,-0.071,-,0 (sign-off),649830,160445,-0.314,-0.071,09_finishing.rst
span_guard_base,d5ee902,5,functional,synth,-,-,-,-,not run,-,27026 cells,-,-,14_span_guard.rst
span_guard,7836f25,5,functional,synth,-,-,-,-,not run,-,26218 cells,-,-,14_span_guard.rst
timing_agreement,25b37a2,5,functional+scan_paths,final timing per mode and corner (release layout),-0.314,-1.803,-0.071,-,-,-,160445,-0.314,-0.071,16_timing_agreement.rst
fifo_capture_synth,03391cc,5,bist,synth (STA without wires),+1.35 (B_CLK to capture; crossing +5.76),-,-,-,not run,2815703,26135 (cells),-,-,15_fifo_capture.rst
ir_eco,ce51dcf,5,functional+scan_paths,IR ECO on route,-0.314 (DDR; core +0.193),-,-0.071 (DDR),-,0 (router),649831,160470,-0.314,-0.071,17_ir_eco.rst
pad_timing_release,d78bb8b,5,functional+scan_paths,own STA of the release layout with the timed pad library,+0.094 (DDR),-,-0.001 (DDR),-,-,-,160445,0.094,-0.001,20_output_lanes.rst
locked_lanes,2ff901e,5,functional+scan_paths,lane table after route (own STA),-0.130 (DDR low half),-,+0.103 (DDR),0,0 (router),-,-,-0.130,0.103,20_output_lanes.rst
clock_pairs_trim,fd8991e,5,functional+scan_paths,final timing per mode and corner,+0.044 (DDR; core +0.208),0,+0.071 (DDR),0,0 (router),-,-,0.044,0.071,20_output_lanes.rst
merged_rtl,dd559db,5,functional+scan_paths,final timing per mode and corner,+0.097 (DDR; core +0.492),0,+0.067 (DDR),0,0 (router),-,160169,0.097,0.067,20_output_lanes.rst
release_candidate,491bec4,5,functional+scan_paths,final timing per mode and corner,+0.028 (core; DDR +0.099),0,+0.059 (DDR),0,0 (router),-,-,0.099,0.059,20_output_lanes.rst
release_1.0,491bec4,5,functional+scan_paths,route+GDS+sign-off (cagayan),+0.028,0,+0.059,0,0 (sign-off),659113,160378,0.099,0.059,21_release.rst
mutants_after_release,eeb53ae,5,-,mutant draw (sign-off design+bench+mutants),-,-,-,-,not run,-,-,-,-,22_mutants.rst
release_1.0_whole,b5691a8,5,functional+scan_paths,route+GDS+sign-off (cagayan),+0.028,0,+0.059,0,0 (sign-off),659113,160378,0.099,0.059,23_release.rst
release_1.0_eco,b5691a8,5,functional+scan_paths,IR ECO+GDS+sign-off (cagayan_eco) and release bars,+0.028,0,+0.059,0,0 (sign-off),659113,-,0.099,0.059,23_release.rst
mutant_104,d686a5e,5,-,mutant draw (sign-off design+bench+mutants),-,-,-,-,not run,-,-,-,-,22_mutants.rst
mutant_104_placed,b4cb261,5,-,mutant draw (sign-off design+bench+mutants),-,-,-,-,not run,-,-,-,-,22_mutants.rst
mutant_102,4f81839,5,-,mutant draw (sign-off design+bench+mutants),-,-,-,-,not run,-,-,-,-,22_mutants.rst
release_1.0.1_whole,e42910a,5,functional+scan_paths,route+GDS+sign-off (cagayan) and IR ECO+GDS+sign-off (cagayan_eco) with ECO goals,+0.028,0,+0.059,0,0 (sign-off),659113,-,0.099,0.059,24_release_1_0_1.rst
release_1.0.1_check,3706e04,5,functional+scan_paths,sign-off (cagayan) and release bars (cagayan_eco) on the same build,+0.028,0,+0.059,0,0 (sign-off),659113,-,0.099,0.059,24_release_1_0_1.rst
bench_speed_grade,7215291,5,-,mutant draw (sign-off mutants) and lateness run at 7.299/6.667/5.5/8.0 ns on RTL and a scratch copy,-,-,-,-,not run,-,-,-,-,25_release_1_0_2.rst
baseline_150,9595036,5,functional+scan_paths,route at 6.667 ns (release 1.0.2 RTL); sign-off slack of cagayan_150,-0.137 (bist; func -0.061),-,+0.060,0,0 (router),667830,160643,0.079,0.060,27_speed_grade_margins.rst
fixes_r1,b7ffb7d..9a9660f+flow,5,functional+scan_paths,route+trim at 6.667 ns; sign-off slack of cagayan_150,+0.014 (bist; func +0.132),-,+0.062,0,0 (router),-,-,0.107,0.062,27_speed_grade_margins.rst
capture_delay_r2,3cfdab2,5,functional+scan_paths,route+trim at 6.667 ns; sign-off slack of cagayan_150; clock skew 0.843 ns over its limit,+0.091,-,+0.061,0,0 (router),658457,161565,0.091,0.061,27_speed_grade_margins.rst
layout_r3,973c6e2,5,functional+scan_paths,route+trim at 6.667 ns; sign-off slack of both grades,+0.114,-,+0.061,0,0 (router),659641,162142,0.114,0.061,27_speed_grade_margins.rst
eco_r6,aeb750d,5,functional+scan_paths,IR ECO on r3 (protected ends; no clock cell moved); sign-off slack and IR of both grades,+0.114,-,+0.061,-,0 (router),-,-,0.114,0.061,27_speed_grade_margins.rst
release_1.1_whole,8a1f2a7+a0e3597,5,functional+scan_paths,route+GDS+sign-off of cagayan; cagayan_150 timing/power/IR on the routed chip; IR ECO+GDS+sign-off of cagayan_eco and cagayan_150,+0.114,0,+0.061,0,0 (sign-off),659641,-,0.114,0.061,28_release_1_1.rst
spares_d1,f046852..7a893dc,5,functional+scan_paths,route+trim at 6.667 ns with 108 spare clusters; sign-off of the routed chip whole at 137 MHz and slack/power/IR at 150 MHz,+0.104,0,+0.060,0,0 (sign-off),683515,161425,0.104,0.060,29_release_1_2.rst
eco_v1_d1,36f8fe8 (draft),5,functional+scan_paths,IR ECO on spares_d1 with the clock rule; cut nets routed whole; sign-off slack and IR of both grades,+0.104,-,+0.060,-,0 (router),-,-,0.104,0.060,29_release_1_2.rst
eco_v2_d1,36f8fe8 (draft),5,functional+scan_paths,as v1 and no cut of nets reaching 20 um beyond their patch,+0.104,-,+0.060,-,0 (router),-,-,0.104,0.060,29_release_1_2.rst
eco_v3_d1,36f8fe8,5,functional+scan_paths,as v2 and new metal 1 um from protected wires; the release ECO,+0.104,-,+0.060,-,0 (router),-,-,0.104,0.060,29_release_1_2.rst
release_1.2_whole,f867cf4,5,functional+scan_paths,whole make signoff from an empty build: route+GDS+sign-off of cagayan; cagayan_150 timing/power/IR on the routed chip; IR ECO+GDS+sign-off of cagayan_eco and cagayan_150; rehearsal,+0.104,0,+0.060,0,0 (sign-off),683515,-,0.104,0.060,29_release_1_2.rst
switch_study_metal,cbb5ec9,5,cagayan+bist (study SDC),metal-only switch from 78 spares on the 1.2 delivered layout; own STA with extraction; BIST-mode clk_core skew 1.370 ns and insertion 3.514 ns at slow,-,-,-,-,0 (router),-,-,-,-,30_clock_switch_study.rst
release_1.3_dev,ced0a9b,5,functional+scan_paths,development build to final with the switch in the base layers; sign-off slack/power/ir/clocks/electrical at both grades and logic checks at 137 MHz; layout byte-identical to the whole run,+0.057,0,+0.060,0,0 (router),698188,39583,0.057,0.060,31_release_1_3.rst
release_1.3_whole,309ebf7,5,functional+scan_paths,whole make signoff from an empty build: route+GDS+sign-off of cagayan; cagayan_150 timing/power/IR on the routed chip; IR ECO+GDS+sign-off of cagayan_eco and cagayan_150; rehearsal; steps,+0.057,0,+0.060,0,0 (sign-off),698188,39583,0.057,0.060,31_release_1_3.rst
ddr_lanes_serpentine,53fa88d,5,functional+scan_paths,development build to the trim on the 1.3 RTL with each lane's rows filled westward and eastward in turn; lane trim with one step kind,+0.068,0,+0.063,0,0 (router),-,-,0.068,0.063,32_release_1_4.rst
release_1.4_dev,3319f74,5,functional+scan_paths,development build to final of the 1.4 RTL with the trim counting each margin from its floor; sign-off slack/power/ir on the routed chip and the ECO layout at both grades; layout byte-identical to the whole run,+0.141,0,+0.047,0,0 (router),686964,37886,0.141,0.047,32_release_1_4.rst
release_1.4_whole,62f302e,5,functional+scan_paths,whole make signoff from an empty build; stopped during the ECO levels: cagayan SIGNOFF OPEN 28 passed; cagayan_150_routed timing/power/IR; ECO built; rehearsal; eco step failed on the BIST-mode clock skew; layout byte-identical to the development build,+0.141,0,+0.047,0,0 (sign-off),686964,37886,0.141,0.047,32_release_1_4.rst
release_1.4_layout2_dev,5b94a0d (ECO of 3c2a048),5,functional+scan_paths,development build to final with the FIFO banks' gates lifted above their tap's balancing buffers; ECO with and without clock moves into another patch; sign-off slack/power/ir/clocks on the routed chip and both ECO layouts at both grades; clock report; BIST run and switch sweep on the ECO layout; final and ECO DEF byte-identical to the whole run,+0.118,0,+0.051,0,0 (router),683457,37781,0.118,0.051,33_release_1_4_layout.rst
release_1.4_layout2_whole,e7ea957 (b1c11fc from 04:28),5,functional+scan_paths,whole make signoff from an empty build: route+GDS+sign-off of cagayan; cagayan_150 timing/power/IR on the routed chip; IR ECO+GDS+sign-off of cagayan_eco and cagayan_150; rehearsal; margins; clock report; four-state; scan shift; BIST; switch sweep; views; every step passed,+0.118,0,+0.051,0,0 (sign-off),683457,37781,0.118,0.051,33_release_1_4_layout.rst
release_1.5_floor16,026cb13,5,functional+scan_paths,development build to final with the span guard floor in full 16 bits; 34385 cells at synthesis; the fill failed Metal2 (23.41%) and Metal3 (24.29%) in the 800 um window at (800 800); not signed off; cell area and instances at placement,-,-,-,-,not run,731283,43910,-,-,34_release_1_5.rst
release_1.5_dev,9b81e51,5,functional+scan_paths,development build to final with the floor in steps of 1024 ticks and the FIFO gates' four-step climb; sign-off slack/power/ir on the routed chip and the ECO layout at both grades; clock report; final and ECO DEF byte-identical to the whole run,+0.099,0,+0.045,0,0 (router),720311,40618,0.099,0.045,34_release_1_5.rst
release_1.5_whole,718acae (a530d42 from 11:30),5,functional+scan_paths,whole make signoff from an empty build with the levels side by side: 16 of 19 steps passed; cagayan cagayan_eco cagayan_150 failed gatesim (bench case review (m) on the final netlist); eco-ir-picture failed at hot1 and hot5 VDD; exit 2 after 7657 s,+0.099,0,+0.045,0,0 (sign-off),720311,40618,0.099,0.045,34_release_1_5.rst
release_1.5_eco_dev,d530d5f,5,functional+scan_paths,development build: the reworked IR ECO on the first run's routed chip; sign-off slack/power/ir/frozen on the ECO layout at both grades; eco-ir-picture passes; ECO worst drop 2.245 mV (137 MHz) and 2.419 mV (150 MHz),+0.099,0,+0.045,0,0 (router),720311,40618,0.099,0.045,35_release_1_5_eco.rst
release_1.5_whole_2,d530d5f,5,functional+scan_paths,whole make signoff from an empty build with the levels side by side: 19 of 19 steps passed; cagayan SIGNOFF OPEN (28 passed) and cagayan_eco and cagayan_150 SIGNOFF OPEN (29 passed each) open only on the routing tool row; ECO goals 9 of 9; exit 0 after 7788 s,+0.099,0,+0.045,0,0 (sign-off),720311,40618,0.099,0.045,35_release_1_5_eco.rst
release_1.6_first,acabb84,5,functional+scan_paths,whole make signoff from an empty build stopped at the fill: the 800 um window at (800 800) um held 24.83% of Metal3 against 25%; exit 2 after 622 s,-,-,-,-,0 (router),-,162431,-,-,36_release_1_6.rst
release_1.6_dev,76a06db,5,functional+scan_paths,development build: one climb step for the FIFO banks' clock gates and 0.45/0.5 um Metal2/Metal3 fill spacing; sign-off slack/power/ir on the routed and ECO layouts at both grades; ECO worst drop 2.348 mV (137 MHz) and 2.531 mV (150 MHz),+0.112,0,+0.049,0,0 (router),758323,43039,0.112,0.049,36_release_1_6.rst
release_1.6_whole,9fb4eac (45fd795 from 08:57),5,functional+scan_paths,whole make signoff from an empty build with the levels side by side: 19 of 19 steps passed; cagayan SIGNOFF OPEN (28 passed) and cagayan_eco and cagayan_150 SIGNOFF OPEN (29 passed each) open only on the routing tool row; ECO goals 9 of 9; exit 0 after 7519 s,+0.112,0,+0.049,0,0 (sign-off),758323,43039,0.112,0.049,36_release_1_6.rst
release_1.6.1_dev,fbec302,5,functional+scan_paths,development build: core ring loops 5 um apart and 16 um from the pads; placed and routed components as release 1.6's; sign-off slack/power/ir on the routed layout at both grades; 0 wide-line pairs on the ECO GDS (2 on release 1.6's),+0.112,0,+0.049,0,0 (router),758323,43039,0.112,0.049,37_release_1_6_1.rst
release_1.6.1_whole,29d65e3,5,functional+scan_paths,whole make signoff from an empty build with the levels side by side: 19 of 19 steps passed; cagayan SIGNOFF OPEN (28 passed) and cagayan_eco and cagayan_150 SIGNOFF OPEN (29 passed each) open only on the routing tool row; drc with the own wide-line deck passes at every level; ECO goals 9 of 9; exit 0 after 8720 s,+0.112,0,+0.049,0,0 (sign-off),758323,43039,0.112,0.049,37_release_1_6_1.rst
release_1.7_dev,f0b9ea9 tree (flow of db97222),5,functional+scan_paths,development build: span guard queue blocks over two laps; sign-off slack/power/ir on the routed and ECO layouts at both grades; ECO estimate fails at hot3 and hot4 VDD (2 and 0 uV),+0.116,0,+0.050,0,0 (router),807359,46524,0.116,0.050,38_release_1_7.rst
release_1.7_whole,db97222,5,functional+scan_paths,whole make signoff from an empty build with the levels side by side: 18 of 20 steps passed (eco-estimate and eco-ir-picture failed); cagayan SIGNOFF OPEN (28 passed) and cagayan_eco and cagayan_150 SIGNOFF OPEN (29 passed each) open only on the routing tool row; ECO goals 9 of 9; exit 2 after 7897 s,+0.116,0,+0.050,0,0 (sign-off),807359,46524,0.116,0.050,38_release_1_7.rst
release_1.7.1_dev,6e8fd2d (routed layout of release 1.7),5,functional+scan_paths,development build: IR ECO with narrow stacks and moved straps and a 0.3 um halo; estimate passes with every patched net 6 to 149 uV lower; 161 nets routed again,+0.116,0,+0.050,0,0 (router),807359,46524,0.116,0.050,39_release_1_7_1.rst
release_1.7.1_whole,a04f15e,5,functional+scan_paths,whole make signoff from an empty build with the levels side by side: 19 of 20 steps passed (margins-levels failed on a 19.5 ps class loss); cagayan SIGNOFF OPEN (28 passed) and cagayan_eco and cagayan_150 SIGNOFF OPEN (29 passed each) open only on the routing tool row; ECO goals 9 of 9; exit 2 after 9595 s,+0.116,0,+0.050,0,0 (sign-off),807359,46524,0.116,0.050,39_release_1_7_1.rst
