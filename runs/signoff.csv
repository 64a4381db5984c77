name,figure,value
eq_engine,bench_cycles,7060
eq_engine,bench_loop_latency,39
eq_engine,bench_symbols_per_beat,1
eq_engine,cell_area_um2,14813
eq_engine,core_area_um2,27716
eq_engine,die_area_um2,28742.4
eq_engine,die_aspect,2
eq_engine,excepted_endpoints,4
eq_engine,exceptions,6
eq_engine,hold_slack_ns,0.001199
eq_engine,max_delays_ns,4.943
eq_engine,period_ns,0.943
eq_engine,power_mw,155.199
eq_engine,setup_slack_ns,-0.007164
eq_engine,synth_cells,104739
eq_engine,throughput_gbaud,1.06045
eq_engine,timed_endpoints,28404
eq_engine,wire_length_um,435862
