name,figure,value
gc_decoder,bench_codeword_cycles,1166
gc_decoder,bench_latency_cycles,1614
gc_decoder,cell_area_um2,1.13285e+06
gc_decoder,core_area_um2,6.26776e+06
gc_decoder,die_area_um2,6.37724e+06
gc_decoder,excepted_endpoints,120
gc_decoder,exceptions,18
gc_decoder,hold_slack_ns,-0.096624
gc_decoder,max_delays_ns,12.5
gc_decoder,period_ns,12.5
gc_decoder,power_mw,115.049
gc_decoder,setup_slack_ns,-1.26237
gc_decoder,synth_cells,80726
gc_decoder,timed_endpoints,57685
gc_decoder,wire_length_um,4.70346e+06
