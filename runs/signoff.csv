name,figure,value
teq,bench_pass_cycles,9221
teq,cell_area_um2,7451.2
teq,core_area_um2,98215.6
teq,die_area_um2,99703.8
teq,excepted_endpoints,0
teq,exceptions,4
teq,hold_slack_ns,-0.018435
teq,period_ns,1.176
teq,power_mw,93.4204
teq,setup_slack_ns,-0.00927
teq,synth_cells,50866
teq,timed_endpoints,22140
teq,wire_length_um,312754
