name,figure,value
vqd_codebook,bench_cycles,16373
vqd_codebook,bench_indices_per_kcycle,1333
vqd_codebook,bench_steady_end_ns,16266
vqd_codebook,bench_steady_start_ns,10871
vqd_codebook,cell_area_um2,4055.76
vqd_codebook,core_area_um2,32586
vqd_codebook,die_area_um2,32802.9
vqd_codebook,excepted_endpoints,0
vqd_codebook,exceptions,2
vqd_codebook,hold_slack_ns,0.009683
vqd_codebook,period_ns,1.0416
vqd_codebook,power_mw,138.706
vqd_codebook,setup_slack_ns,0.012627
vqd_codebook,synth_cells,17266
vqd_codebook,timed_endpoints,27982
vqd_codebook,wire_length_um,419563
vqd_lane,bench_cycles,16373
vqd_lane,bench_indices_per_kcycle,1333
vqd_lane,bench_steady_end_ns,16266
vqd_lane,bench_steady_start_ns,10871
vqd_lane,cell_area_um2,2082.07
vqd_lane,core_area_um2,5477.41
vqd_lane,die_area_um2,5524.07
vqd_lane,excepted_endpoints,0
vqd_lane,exceptions,2
vqd_lane,hold_slack_ns,0.01176
vqd_lane,period_ns,1.0416
vqd_lane,power_mw,40.0244
vqd_lane,setup_slack_ns,0.019885
vqd_lane,synth_cells,11439
vqd_lane,timed_endpoints,11056
vqd_lane,wire_length_um,82490
vqd_top,bench_cycles,16373
vqd_top,bench_indices_per_kcycle,1333
vqd_top,bench_steady_end_ns,16266
vqd_top,bench_steady_start_ns,10871
vqd_top,cell_area_um2,2761.23
vqd_top,core_area_um2,87571
vqd_top,die_area_um2,87797.3
vqd_top,excepted_endpoints,312
vqd_top,exceptions,10
vqd_top,hold_slack_ns,0.009762
vqd_top,max_delays_ns,1
vqd_top,period_ns,1.0416
vqd_top,power_mw,303.92
vqd_top,setup_slack_ns,0.087036
vqd_top,synth_cells,9063
vqd_top,timed_endpoints,19816
vqd_top,wire_length_um,197200
