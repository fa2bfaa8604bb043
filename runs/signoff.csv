name,figure,value
teq,bench_pass_cycles,9221
