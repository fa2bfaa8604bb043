name,figure,value
teq,bench_pass_cycles,9221
teq,cell_area_um2,7438.93
teq,core_area_um2,98215.6
teq,die_area_um2,99703.8
teq,excepted_endpoints,0
teq,exceptions,4
teq,hold_slack_ns,0.009903
teq,period_ns,1.176
teq,power_mw,93.9756
teq,setup_slack_ns,0.020358
teq,synth_cells,50866
teq,timed_endpoints,22130
teq,wire_length_um,312664
