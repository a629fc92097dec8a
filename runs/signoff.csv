name,figure,value
fse,bench_fit_cycles,889
fse,cell_area_um2,9739.25
fse,core_area_um2,19414.9
fse,die_area_um2,20038.7
fse,excepted_endpoints,28800
fse,exceptions,8
fse,hold_slack_ns,0.005212
fse,max_delays_ns,10.889
fse,period_ns,0.889
fse,power_mw,98.0728
fse,setup_slack_ns,0.046858
fse,synth_cells,50855
fse,timed_endpoints,71532
fse,wire_length_um,304764
fse_1200,bench_fit_cycles,889
fse_1200,cell_area_um2,9760.62
fse_1200,core_area_um2,19414.9
fse_1200,die_area_um2,20038.7
fse_1200,excepted_endpoints,28812
fse_1200,exceptions,8
fse_1200,hold_slack_ns,0.008585
fse_1200,max_delays_ns,10.833
fse_1200,period_ns,0.833
fse_1200,power_mw,103.197
fse_1200,setup_slack_ns,0.018789
fse_1200,synth_cells,51122
fse_1200,timed_endpoints,71562
fse_1200,wire_length_um,311024
fse_eco1,bench_fit_cycles,889
fse_eco1,cell_area_um2,9739.25
fse_eco1,core_area_um2,19414.9
fse_eco1,die_area_um2,20038.7
fse_eco1,excepted_endpoints,28812
fse_eco1,exceptions,8
fse_eco1,hold_slack_ns,0.00508
fse_eco1,max_delays_ns,10.889
fse_eco1,period_ns,0.889
fse_eco1,power_mw,98.0761
fse_eco1,setup_slack_ns,0.04719
fse_eco1,synth_cells,50819
fse_eco1,timed_endpoints,71562
fse_eco1,wire_length_um,305272
fse_lanes2,bench_fit_cycles,889
fse_lanes2,cell_area_um2,8094.15
fse_lanes2,core_area_um2,15847.2
fse_lanes2,die_area_um2,16411.2
fse_lanes2,excepted_endpoints,24478
fse_lanes2,exceptions,8
fse_lanes2,hold_slack_ns,0.008489
fse_lanes2,max_delays_ns,10.889
fse_lanes2,period_ns,0.889
fse_lanes2,power_mw,67.6368
fse_lanes2,setup_slack_ns,0.071234
fse_lanes2,synth_cells,41855
fse_lanes2,timed_endpoints,60121
fse_lanes2,wire_length_um,233729
fse_lp,bench_fit_cycles,889
fse_lp,cell_area_um2,9782.64
fse_lp,core_area_um2,19414.9
fse_lp,die_area_um2,20038.7
fse_lp,excepted_endpoints,28884
fse_lp,exceptions,8
fse_lp,hold_slack_ns,0.010969
fse_lp,max_delays_ns,10.889
fse_lp,period_ns,0.889
fse_lp,power_mw,64.1732
fse_lp,setup_slack_ns,0.053606
fse_lp,synth_cells,51097
fse_lp,timed_endpoints,71688
fse_lp,wire_length_um,307975
