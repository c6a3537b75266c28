name,figure,value
vqd_codebook,bench_cycles,16373
vqd_codebook,bench_indices_per_kcycle,1333
vqd_codebook,bench_steady_end_ns,16266
vqd_codebook,bench_steady_start_ns,10871
vqd_codebook,cell_area_um2,4081.5
vqd_codebook,core_area_um2,32586
vqd_codebook,die_area_um2,32802.9
vqd_codebook,excepted_endpoints,20
vqd_codebook,exceptions,4
vqd_codebook,hold_slack_ns,0.005901
vqd_codebook,period_ns,1.0416
vqd_codebook,power_mw,138.766
vqd_codebook,setup_slack_ns,0.033393
vqd_codebook,synth_cells,17266
vqd_codebook,timed_endpoints,27962
vqd_codebook,wire_length_um,424045
vqd_codebook_compact,bench_cycles,16373
vqd_codebook_compact,bench_indices_per_kcycle,1333
vqd_codebook_compact,bench_steady_end_ns,16266
vqd_codebook_compact,bench_steady_start_ns,10871
vqd_codebook_compact,cell_area_um2,4133.82
vqd_codebook_compact,core_area_um2,32620.9
vqd_codebook_compact,die_area_um2,32821.6
vqd_codebook_compact,excepted_endpoints,20
vqd_codebook_compact,exceptions,4
vqd_codebook_compact,hold_slack_ns,0.00544
vqd_codebook_compact,period_ns,1.0416
vqd_codebook_compact,power_mw,139.573
vqd_codebook_compact,setup_slack_ns,0.018079
vqd_codebook_compact,synth_cells,17266
vqd_codebook_compact,timed_endpoints,27962
vqd_codebook_compact,wire_length_um,452738
vqd_codebook_compact_eco,bench_cycles,16373
vqd_codebook_compact_eco,bench_indices_per_kcycle,1333
vqd_codebook_compact_eco,bench_steady_end_ns,16266
vqd_codebook_compact_eco,bench_steady_start_ns,10871
vqd_codebook_compact_eco,cell_area_um2,4142.24
vqd_codebook_compact_eco,core_area_um2,32620.9
vqd_codebook_compact_eco,die_area_um2,32821.6
vqd_codebook_compact_eco,excepted_endpoints,20
vqd_codebook_compact_eco,exceptions,4
vqd_codebook_compact_eco,hold_slack_ns,0.0081
vqd_codebook_compact_eco,period_ns,1.0416
vqd_codebook_compact_eco,power_mw,139.637
vqd_codebook_compact_eco,setup_slack_ns,0.006306
vqd_codebook_compact_eco,synth_cells,24622
vqd_codebook_compact_eco,timed_endpoints,27994
vqd_codebook_compact_eco,wire_length_um,462246
vqd_codebook_compact_lp,bench_cycles,16373
vqd_codebook_compact_lp,bench_indices_per_kcycle,1333
vqd_codebook_compact_lp,bench_steady_end_ns,16266
vqd_codebook_compact_lp,bench_steady_start_ns,10871
vqd_codebook_compact_lp,cell_area_um2,3640.47
vqd_codebook_compact_lp,core_area_um2,32620.9
vqd_codebook_compact_lp,die_area_um2,32821.6
vqd_codebook_compact_lp,excepted_endpoints,20
vqd_codebook_compact_lp,exceptions,4
vqd_codebook_compact_lp,hold_slack_ns,0.00834
vqd_codebook_compact_lp,period_ns,1.0416
vqd_codebook_compact_lp,power_mw,96.0008
vqd_codebook_compact_lp,setup_slack_ns,0.005717
vqd_codebook_compact_lp,synth_cells,13309
vqd_codebook_compact_lp,timed_endpoints,28102
vqd_codebook_compact_lp,wire_length_um,497519
vqd_codebook_eco,bench_cycles,16373
vqd_codebook_eco,bench_indices_per_kcycle,1333
vqd_codebook_eco,bench_steady_end_ns,16266
vqd_codebook_eco,bench_steady_start_ns,10871
vqd_codebook_eco,cell_area_um2,4087.97
vqd_codebook_eco,core_area_um2,32586
vqd_codebook_eco,die_area_um2,32802.9
vqd_codebook_eco,excepted_endpoints,20
vqd_codebook_eco,exceptions,4
vqd_codebook_eco,hold_slack_ns,0.006025
vqd_codebook_eco,period_ns,1.0416
vqd_codebook_eco,power_mw,138.797
vqd_codebook_eco,setup_slack_ns,0.015918
vqd_codebook_eco,synth_cells,24036
vqd_codebook_eco,timed_endpoints,27994
vqd_codebook_eco,wire_length_um,427947
vqd_codebook_lp,bench_cycles,16373
vqd_codebook_lp,bench_indices_per_kcycle,1333
vqd_codebook_lp,bench_steady_end_ns,16266
vqd_codebook_lp,bench_steady_start_ns,10871
vqd_codebook_lp,cell_area_um2,3522.47
vqd_codebook_lp,core_area_um2,32586
vqd_codebook_lp,die_area_um2,32802.9
vqd_codebook_lp,excepted_endpoints,20
vqd_codebook_lp,exceptions,4
vqd_codebook_lp,hold_slack_ns,0.005485
vqd_codebook_lp,period_ns,1.0416
vqd_codebook_lp,power_mw,95.1108
vqd_codebook_lp,setup_slack_ns,0.035848
vqd_codebook_lp,synth_cells,13309
vqd_codebook_lp,timed_endpoints,28102
vqd_codebook_lp,wire_length_um,421295
vqd_lane,bench_cycles,16373
vqd_lane,bench_indices_per_kcycle,1333
vqd_lane,bench_steady_end_ns,16266
vqd_lane,bench_steady_start_ns,10871
vqd_lane,cell_area_um2,2081.5
vqd_lane,core_area_um2,5477.41
vqd_lane,die_area_um2,5524.07
vqd_lane,excepted_endpoints,20
vqd_lane,exceptions,4
vqd_lane,hold_slack_ns,0.010764
vqd_lane,period_ns,1.0416
vqd_lane,power_mw,39.9221
vqd_lane,setup_slack_ns,0.017854
vqd_lane,synth_cells,11439
vqd_lane,timed_endpoints,11036
vqd_lane,wire_length_um,82597
vqd_lane_eco,bench_cycles,16373
vqd_lane_eco,bench_indices_per_kcycle,1333
vqd_lane_eco,bench_steady_end_ns,16266
vqd_lane_eco,bench_steady_start_ns,10871
vqd_lane_eco,cell_area_um2,2091.21
vqd_lane_eco,core_area_um2,5477.41
vqd_lane_eco,die_area_um2,5524.07
vqd_lane_eco,excepted_endpoints,20
vqd_lane_eco,exceptions,4
vqd_lane_eco,hold_slack_ns,0.010739
vqd_lane_eco,period_ns,1.0416
vqd_lane_eco,power_mw,40.0545
vqd_lane_eco,setup_slack_ns,0.01905
vqd_lane_eco,synth_cells,13210
vqd_lane_eco,timed_endpoints,11118
vqd_lane_eco,wire_length_um,84280.3
vqd_lane_metal,bench_cycles,16373
vqd_lane_metal,bench_indices_per_kcycle,1333
vqd_lane_metal,bench_steady_end_ns,16266
vqd_lane_metal,bench_steady_start_ns,10871
vqd_lane_metal,cell_area_um2,2091.21
vqd_lane_metal,core_area_um2,5477.41
vqd_lane_metal,die_area_um2,5524.07
vqd_lane_metal,excepted_endpoints,20
vqd_lane_metal,exceptions,4
vqd_lane_metal,hold_slack_ns,0.010654
vqd_lane_metal,period_ns,1.0416
vqd_lane_metal,power_mw,40.092
vqd_lane_metal,setup_slack_ns,0.023339
vqd_lane_metal,synth_cells,13213
vqd_lane_metal,timed_endpoints,11118
vqd_lane_metal,wire_length_um,84311
vqd_top,bench_cycles,16373
vqd_top,bench_indices_per_kcycle,1333
vqd_top,bench_steady_end_ns,16266
vqd_top,bench_steady_start_ns,10871
vqd_top,cell_area_um2,2635.6
vqd_top,core_area_um2,87571
vqd_top,die_area_um2,87797.3
vqd_top,excepted_endpoints,430
vqd_top,exceptions,12
vqd_top,hold_slack_ns,0.001947
vqd_top,max_delays_ns,1
vqd_top,period_ns,1.0416
vqd_top,power_mw,303.027
vqd_top,setup_slack_ns,0.117399
vqd_top,synth_cells,9154
vqd_top,timed_endpoints,19698
vqd_top,wire_length_um,196030
vqd_top_compact,bench_cycles,16373
vqd_top_compact,bench_indices_per_kcycle,1333
vqd_top_compact,bench_steady_end_ns,16266
vqd_top_compact,bench_steady_start_ns,10871
vqd_top_compact,cell_area_um2,2608.99
vqd_top_compact,core_area_um2,75372.8
vqd_top_compact,die_area_um2,75582.7
vqd_top_compact,excepted_endpoints,430
vqd_top_compact,exceptions,12
vqd_top_compact,hold_slack_ns,0.002876
vqd_top_compact,max_delays_ns,1
vqd_top_compact,period_ns,1.0416
vqd_top_compact,power_mw,303.776
vqd_top_compact,setup_slack_ns,0.051715
vqd_top_compact,synth_cells,9100
vqd_top_compact,timed_endpoints,19698
vqd_top_compact,wire_length_um,195266
vqd_top_compact_eco,bench_cycles,16373
vqd_top_compact_eco,bench_indices_per_kcycle,1333
vqd_top_compact_eco,bench_steady_end_ns,16266
vqd_top_compact_eco,bench_steady_start_ns,10871
vqd_top_compact_eco,cell_area_um2,2608.99
vqd_top_compact_eco,core_area_um2,75372.8
vqd_top_compact_eco,die_area_um2,75582.7
vqd_top_compact_eco,excepted_endpoints,430
vqd_top_compact_eco,exceptions,12
vqd_top_compact_eco,hold_slack_ns,0.002876
vqd_top_compact_eco,max_delays_ns,1
vqd_top_compact_eco,period_ns,1.0416
vqd_top_compact_eco,power_mw,304.369
vqd_top_compact_eco,setup_slack_ns,0.051715
vqd_top_compact_eco,synth_cells,9100
vqd_top_compact_eco,timed_endpoints,19682
vqd_top_compact_eco,wire_length_um,195266
vqd_top_compact_lp,bench_cycles,16373
vqd_top_compact_lp,bench_indices_per_kcycle,1333
vqd_top_compact_lp,bench_steady_end_ns,16266
vqd_top_compact_lp,bench_steady_start_ns,10871
vqd_top_compact_lp,cell_area_um2,2615.68
vqd_top_compact_lp,core_area_um2,75372.8
vqd_top_compact_lp,die_area_um2,75582.7
vqd_top_compact_lp,excepted_endpoints,430
vqd_top_compact_lp,exceptions,12
vqd_top_compact_lp,hold_slack_ns,0.002876
vqd_top_compact_lp,max_delays_ns,1
vqd_top_compact_lp,period_ns,1.0416
vqd_top_compact_lp,power_mw,260.904
vqd_top_compact_lp,setup_slack_ns,0.051715
vqd_top_compact_lp,synth_cells,9100
vqd_top_compact_lp,timed_endpoints,19682
vqd_top_compact_lp,wire_length_um,195265
vqd_top_compact_metal,bench_cycles,16373
vqd_top_compact_metal,bench_indices_per_kcycle,1333
vqd_top_compact_metal,bench_steady_end_ns,16266
vqd_top_compact_metal,bench_steady_start_ns,10871
vqd_top_compact_metal,cell_area_um2,2608.99
vqd_top_compact_metal,core_area_um2,75372.8
vqd_top_compact_metal,die_area_um2,75582.7
vqd_top_compact_metal,excepted_endpoints,430
vqd_top_compact_metal,exceptions,12
vqd_top_compact_metal,hold_slack_ns,0.002876
vqd_top_compact_metal,max_delays_ns,1
vqd_top_compact_metal,period_ns,1.0416
vqd_top_compact_metal,power_mw,304.528
vqd_top_compact_metal,setup_slack_ns,0.051715
vqd_top_compact_metal,synth_cells,9100
vqd_top_compact_metal,timed_endpoints,19682
vqd_top_compact_metal,wire_length_um,195266
vqd_top_eco,bench_cycles,16373
vqd_top_eco,bench_indices_per_kcycle,1333
vqd_top_eco,bench_steady_end_ns,16266
vqd_top_eco,bench_steady_start_ns,10871
vqd_top_eco,cell_area_um2,2635.6
vqd_top_eco,core_area_um2,87571
vqd_top_eco,die_area_um2,87797.3
vqd_top_eco,excepted_endpoints,430
vqd_top_eco,exceptions,12
vqd_top_eco,hold_slack_ns,0.001947
vqd_top_eco,max_delays_ns,1
vqd_top_eco,period_ns,1.0416
vqd_top_eco,power_mw,303.588
vqd_top_eco,setup_slack_ns,0.117399
vqd_top_eco,synth_cells,9154
vqd_top_eco,timed_endpoints,19682
vqd_top_eco,wire_length_um,196030
vqd_top_lp,bench_cycles,16373
vqd_top_lp,bench_indices_per_kcycle,1333
vqd_top_lp,bench_steady_end_ns,16266
vqd_top_lp,bench_steady_start_ns,10871
vqd_top_lp,cell_area_um2,2635.6
vqd_top_lp,core_area_um2,87571
vqd_top_lp,die_area_um2,87797.3
vqd_top_lp,excepted_endpoints,430
vqd_top_lp,exceptions,12
vqd_top_lp,hold_slack_ns,0.001947
vqd_top_lp,max_delays_ns,1
vqd_top_lp,period_ns,1.0416
vqd_top_lp,power_mw,260.059
vqd_top_lp,setup_slack_ns,0.117399
vqd_top_lp,synth_cells,9154
vqd_top_lp,timed_endpoints,19682
vqd_top_lp,wire_length_um,196030
vqd_top_metal,bench_cycles,16373
vqd_top_metal,bench_indices_per_kcycle,1333
vqd_top_metal,bench_steady_end_ns,16266
vqd_top_metal,bench_steady_start_ns,10871
vqd_top_metal,cell_area_um2,2635.6
vqd_top_metal,core_area_um2,87571
vqd_top_metal,die_area_um2,87797.3
vqd_top_metal,excepted_endpoints,430
vqd_top_metal,exceptions,12
vqd_top_metal,hold_slack_ns,0.001947
vqd_top_metal,max_delays_ns,1
vqd_top_metal,period_ns,1.0416
vqd_top_metal,power_mw,303.745
vqd_top_metal,setup_slack_ns,0.117399
vqd_top_metal,synth_cells,9154
vqd_top_metal,timed_endpoints,19682
vqd_top_metal,wire_length_um,196030
