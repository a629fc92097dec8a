name,figure,value
fse,bench_fit_cycles,889
fse,cell_area_um2,9332.91
fse,core_area_um2,19414.9
fse,die_area_um2,20038.7
fse,excepted_endpoints,27846
fse,exceptions,8
fse,hold_slack_ns,0.007219
fse,max_delays_ns,10.889
fse,period_ns,0.889
fse,power_mw,97.3147
fse,setup_slack_ns,0.036204
fse,synth_cells,48622
fse,timed_endpoints,69347
fse,wire_length_um,295551
