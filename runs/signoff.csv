name,figure,value
rlc_slice,bench_dec_latency_cycles,8
rlc_slice,bench_dec_pixels_per_cycle,64
rlc_slice,bench_decode_end_ns,3751
rlc_slice,bench_decode_start_ns,1442
rlc_slice,bench_enc_excess_cycles,0
rlc_slice,bench_encode_end_ns,3846
rlc_slice,bench_encode_start_ns,1442
rlc_slice,bench_idle_end_ns,4027
rlc_slice,bench_idle_start_ns,71
rlc_slice,bench_short_rows_enc_excess_cycles,0
rlc_slice,bench_workload_end_ns,3846
rlc_slice,bench_workload_start_ns,1442
rlc_slice,cell_area_um2,9244.65
rlc_slice,core_area_um2,30815.8
rlc_slice,die_area_um2,32393.3
rlc_slice,excepted_endpoints,23410
rlc_slice,exceptions,9
rlc_slice,hold_slack_ns,0.005337
rlc_slice,max_delays_ns,11
rlc_slice,period_ns,1
rlc_slice,power_mw,38.9244
rlc_slice,setup_slack_ns,0.186768
rlc_slice,synth_cells,49939
rlc_slice,timed_endpoints,59683
rlc_slice,wire_length_um,502457
rlc_slice_1g2,bench_dec_latency_cycles,8
rlc_slice_1g2,bench_dec_pixels_per_cycle,64
rlc_slice_1g2,bench_decode_end_ns,3366
rlc_slice_1g2,bench_decode_start_ns,1440
rlc_slice_1g2,bench_enc_excess_cycles,0
rlc_slice_1g2,bench_encode_end_ns,3445
rlc_slice_1g2,bench_encode_start_ns,1440
rlc_slice_1g2,bench_idle_end_ns,4027
rlc_slice_1g2,bench_idle_start_ns,71
rlc_slice_1g2,bench_short_rows_enc_excess_cycles,0
rlc_slice_1g2,bench_workload_end_ns,3445
rlc_slice_1g2,bench_workload_start_ns,1440
rlc_slice_1g2,cell_area_um2,9244.65
rlc_slice_1g2,core_area_um2,30815.8
rlc_slice_1g2,dec_gpixel_per_s,76.8031
rlc_slice_1g2,die_area_um2,32393.3
rlc_slice_1g2,excepted_endpoints,23410
rlc_slice_1g2,exceptions,9
rlc_slice_1g2,hold_slack_ns,0.005337
rlc_slice_1g2,max_delays_ns,10.8333
rlc_slice_1g2,period_ns,0.8333
rlc_slice_1g2,power_mw,46.3705
rlc_slice_1g2,setup_slack_ns,0.020068
rlc_slice_1g2,synth_cells,49939
rlc_slice_1g2,timed_endpoints,59683
rlc_slice_1g2,wire_length_um,502457
rlc_slice_dictoff,bench_dec_latency_cycles,8
rlc_slice_dictoff,bench_dec_pixels_per_cycle,64
rlc_slice_dictoff,bench_decode_end_ns,3752
rlc_slice_dictoff,bench_decode_start_ns,1442
rlc_slice_dictoff,bench_enc_excess_cycles,0
rlc_slice_dictoff,bench_encode_end_ns,3846
rlc_slice_dictoff,bench_encode_start_ns,1442
rlc_slice_dictoff,bench_idle_end_ns,4027
rlc_slice_dictoff,bench_idle_start_ns,71
rlc_slice_dictoff,bench_short_rows_enc_excess_cycles,0
rlc_slice_dictoff,bench_workload_end_ns,3846
rlc_slice_dictoff,bench_workload_start_ns,1442
rlc_slice_dictoff,cell_area_um2,9086.82
rlc_slice_dictoff,core_area_um2,30815.8
rlc_slice_dictoff,die_area_um2,32393.3
rlc_slice_dictoff,excepted_endpoints,492
rlc_slice_dictoff,exceptions,9
rlc_slice_dictoff,hold_slack_ns,0.00771
rlc_slice_dictoff,max_delays_ns,11
rlc_slice_dictoff,period_ns,1
rlc_slice_dictoff,power_mw,41.0548
rlc_slice_dictoff,setup_slack_ns,0.004922
rlc_slice_dictoff,synth_cells,47909
rlc_slice_dictoff,timed_endpoints,48134
rlc_slice_dictoff,wire_length_um,490287
rlc_slice_tall,bench_dec_latency_cycles,8
rlc_slice_tall,bench_dec_pixels_per_cycle,64
rlc_slice_tall,bench_decode_end_ns,3751
rlc_slice_tall,bench_decode_start_ns,1442
rlc_slice_tall,bench_enc_excess_cycles,0
rlc_slice_tall,bench_encode_end_ns,3846
rlc_slice_tall,bench_encode_start_ns,1442
rlc_slice_tall,bench_idle_end_ns,4027
rlc_slice_tall,bench_idle_start_ns,71
rlc_slice_tall,bench_short_rows_enc_excess_cycles,0
rlc_slice_tall,bench_workload_end_ns,3846
rlc_slice_tall,bench_workload_start_ns,1442
rlc_slice_tall,cell_area_um2,9253.36
rlc_slice_tall,core_area_um2,30797.6
rlc_slice_tall,die_area_um2,32373.7
rlc_slice_tall,excepted_endpoints,23410
rlc_slice_tall,exceptions,9
rlc_slice_tall,hold_slack_ns,0.005738
rlc_slice_tall,max_delays_ns,11
rlc_slice_tall,period_ns,1
rlc_slice_tall,power_mw,39.2518
rlc_slice_tall,setup_slack_ns,0.179276
rlc_slice_tall,synth_cells,49939
rlc_slice_tall,timed_endpoints,59683
rlc_slice_tall,wire_length_um,544063
rlc_slice_tall_1g2,bench_dec_latency_cycles,8
rlc_slice_tall_1g2,bench_dec_pixels_per_cycle,64
rlc_slice_tall_1g2,bench_decode_end_ns,3366
rlc_slice_tall_1g2,bench_decode_start_ns,1440
rlc_slice_tall_1g2,bench_enc_excess_cycles,0
rlc_slice_tall_1g2,bench_encode_end_ns,3445
rlc_slice_tall_1g2,bench_encode_start_ns,1440
rlc_slice_tall_1g2,bench_idle_end_ns,4027
rlc_slice_tall_1g2,bench_idle_start_ns,71
rlc_slice_tall_1g2,bench_short_rows_enc_excess_cycles,0
rlc_slice_tall_1g2,bench_workload_end_ns,3445
rlc_slice_tall_1g2,bench_workload_start_ns,1440
rlc_slice_tall_1g2,cell_area_um2,9253.36
rlc_slice_tall_1g2,core_area_um2,30797.6
rlc_slice_tall_1g2,dec_gpixel_per_s,76.8031
rlc_slice_tall_1g2,die_area_um2,32373.7
rlc_slice_tall_1g2,excepted_endpoints,23410
rlc_slice_tall_1g2,exceptions,9
rlc_slice_tall_1g2,hold_slack_ns,0.005738
rlc_slice_tall_1g2,max_delays_ns,10.8333
rlc_slice_tall_1g2,period_ns,0.8333
rlc_slice_tall_1g2,power_mw,46.7623
rlc_slice_tall_1g2,setup_slack_ns,0.012576
rlc_slice_tall_1g2,synth_cells,49939
rlc_slice_tall_1g2,timed_endpoints,59683
rlc_slice_tall_1g2,wire_length_um,544063
