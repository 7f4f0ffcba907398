name,figure,value
blstm_enc,bench_frame_cycles,391.5
blstm_enc,bench_steady_from_ns,545194
blstm_enc,bench_steady_to_ns,997142
blstm_enc,cell_area_um2,1.43721e+06
blstm_enc,core_area_um2,7.97555e+06
blstm_enc,die_area_um2,8.037e+06
blstm_enc,excepted_endpoints,2684
blstm_enc,exceptions,16
blstm_enc,hold_slack_ns,0.104627
blstm_enc,max_delays_ns,9.62
blstm_enc,period_ns,9.62
blstm_enc,power_mw,331.303
blstm_enc,setup_slack_ns,0.274937
blstm_enc,synth_cells,102880
blstm_enc,timed_endpoints,88863
blstm_enc,wire_length_um,7.54742e+06
blstm_enc-eco,bench_frame_cycles,391.5
blstm_enc-eco,bench_steady_from_ns,545194
blstm_enc-eco,bench_steady_to_ns,997142
blstm_enc-eco,cell_area_um2,1.43721e+06
blstm_enc-eco,core_area_um2,7.97555e+06
blstm_enc-eco,die_area_um2,8.037e+06
blstm_enc-eco,eco_cells,0
blstm_enc-eco,excepted_endpoints,2710
blstm_enc-eco,exceptions,16
blstm_enc-eco,hold_slack_ns,0.072265
blstm_enc-eco,max_delays_ns,9.62
blstm_enc-eco,period_ns,9.62
blstm_enc-eco,power_mw,331.368
blstm_enc-eco,setup_slack_ns,-3.47369
blstm_enc-eco,synth_cells,102823
blstm_enc-eco,timed_endpoints,88915
blstm_enc-eco,wire_length_um,7.60116e+06
