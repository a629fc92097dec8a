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
