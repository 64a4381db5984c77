name,figure,value
eq_engine,bench_cycles,7060
eq_engine,bench_loop_latency,39
eq_engine,bench_symbols_per_beat,1
eq_engine,cell_area_um2,13158.6
eq_engine,core_area_um2,27716
eq_engine,die_area_um2,28742.4
eq_engine,die_aspect,2
eq_engine,excepted_endpoints,4
eq_engine,exceptions,6
eq_engine,hold_slack_ns,0.004113
eq_engine,max_delays_ns,4.943
eq_engine,period_ns,0.943
eq_engine,power_mw,146.325
eq_engine,setup_slack_ns,8.6e-05
eq_engine,synth_cells,99078
eq_engine,throughput_gbaud,1.06045
eq_engine,timed_endpoints,23460
eq_engine,wire_length_um,394032
eq_engine_eco,bench_cycles,7060
eq_engine_eco,bench_loop_latency,39
eq_engine_eco,bench_symbols_per_beat,1
eq_engine_eco,cell_area_um2,13235.7
eq_engine_eco,core_area_um2,27716
eq_engine_eco,die_area_um2,28742.4
eq_engine_eco,die_aspect,2
eq_engine_eco,excepted_endpoints,4
eq_engine_eco,exceptions,6
eq_engine_eco,hold_slack_ns,0.002403
eq_engine_eco,max_delays_ns,4.943
eq_engine_eco,moved_share,0.000784709
eq_engine_eco,period_ns,0.943
eq_engine_eco,power_mw,146.604
eq_engine_eco,setup_slack_ns,0.003993
eq_engine_eco,synth_cells,107046
eq_engine_eco,throughput_gbaud,1.06045
eq_engine_eco,timed_endpoints,23676
eq_engine_eco,wire_length_um,401471
eq_engine_feco,bench_cycles,7060
eq_engine_feco,bench_loop_latency,39
eq_engine_feco,bench_symbols_per_beat,1
eq_engine_feco,cell_area_um2,13206.1
eq_engine_feco,core_area_um2,27716
eq_engine_feco,die_area_um2,28742.4
eq_engine_feco,die_aspect,2
eq_engine_feco,excepted_endpoints,4
eq_engine_feco,exceptions,6
eq_engine_feco,hold_slack_ns,0.005337
eq_engine_feco,max_delays_ns,4.943
eq_engine_feco,moved_share,1.87463e-05
eq_engine_feco,period_ns,0.943
eq_engine_feco,power_mw,146.555
eq_engine_feco,setup_slack_ns,0.005452
eq_engine_feco,synth_cells,99072
eq_engine_feco,throughput_gbaud,1.06045
eq_engine_feco,timed_endpoints,23676
eq_engine_feco,wire_length_um,401058
