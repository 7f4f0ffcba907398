name,figure,value
blstm_enc,bench_frame_cycles,391.5
blstm_enc,cell_area_um2,1.41545e+06
blstm_enc,core_area_um2,7.79935e+06
blstm_enc,die_area_um2,7.866e+06
blstm_enc,excepted_endpoints,2748
blstm_enc,exceptions,16
blstm_enc,hold_slack_ns,0.091193
blstm_enc,max_delays_ns,9.62
blstm_enc,period_ns,9.62
blstm_enc,setup_slack_ns,0.162075
blstm_enc,synth_cells,102754
blstm_enc,timed_endpoints,88416
blstm_enc,wire_length_um,7.29878e+06
