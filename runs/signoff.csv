name,figure,value
blstm_enc,bench_frame_cycles,391.5
blstm_enc,bench_steady_from_ns,545194
blstm_enc,bench_steady_to_ns,997142
blstm_enc,cell_area_um2,1.44815e+06
blstm_enc,core_area_um2,7.97555e+06
blstm_enc,die_area_um2,8.037e+06
blstm_enc,excepted_endpoints,2692
blstm_enc,exceptions,16
blstm_enc,hold_slack_ns,0.103845
blstm_enc,max_delays_ns,9.62
blstm_enc,period_ns,9.62
blstm_enc,power_mw,326.173
blstm_enc,setup_slack_ns,0.223097
blstm_enc,synth_cells,102264
blstm_enc,timed_endpoints,88863
blstm_enc,wire_length_um,7.49254e+06
blstm_enc-eco,bench_frame_cycles,391.5
blstm_enc-eco,bench_steady_from_ns,545194
blstm_enc-eco,bench_steady_to_ns,997142
blstm_enc-eco,cell_area_um2,1.44815e+06
blstm_enc-eco,core_area_um2,7.97555e+06
blstm_enc-eco,die_area_um2,8.037e+06
blstm_enc-eco,eco_cells,0
blstm_enc-eco,excepted_endpoints,2718
blstm_enc-eco,exceptions,16
blstm_enc-eco,hold_slack_ns,0.103845
blstm_enc-eco,max_delays_ns,9.62
blstm_enc-eco,period_ns,9.62
blstm_enc-eco,power_mw,326.199
blstm_enc-eco,setup_slack_ns,-1.06303
blstm_enc-eco,synth_cells,103086
blstm_enc-eco,timed_endpoints,88915
blstm_enc-eco,wire_length_um,7.52889e+06
