name,figure,value
teq,bench_pass_cycles,9221
teq,cell_area_um2,7432.11
teq,core_area_um2,98215.6
teq,die_area_um2,99703.8
teq,excepted_endpoints,0
teq,exceptions,4
teq,hold_slack_ns,0.009941
teq,period_ns,1.176
teq,power_mw,94.0082
teq,setup_slack_ns,0.020325
teq,synth_cells,50866
teq,timed_endpoints,22130
teq,wire_length_um,312779
