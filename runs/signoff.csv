name,figure,value
gc_decoder,bench_codeword_cycles,1166
gc_decoder,bench_latency_cycles,1614
gc_decoder,cell_area_um2,1.13244e+06
gc_decoder,core_area_um2,6.26776e+06
gc_decoder,die_area_um2,6.37724e+06
gc_decoder,excepted_endpoints,120
gc_decoder,exceptions,18
gc_decoder,hold_slack_ns,-0.032388
gc_decoder,max_delays_ns,12.5
gc_decoder,period_ns,12.5
gc_decoder,power_mw,114.997
gc_decoder,setup_slack_ns,-0.96283
gc_decoder,synth_cells,80726
gc_decoder,timed_endpoints,57685
gc_decoder,wire_length_um,4.7033e+06
