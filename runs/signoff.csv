name,figure,value
dtc_tile,bench_blend_beats,20480
dtc_tile,bench_blend_cycles_per_beat,1
dtc_tile,bench_blend_end_ns,19397.3
dtc_tile,bench_blend_start_ns,65.136
dtc_tile,bench_cycles,20555
dtc_tile,cell_area_um2,2417.04
dtc_tile,core_area_um2,3694.11
dtc_tile,die_area_um2,3694.11
dtc_tile,excepted_endpoints,0
dtc_tile,exceptions,4
dtc_tile,hold_slack_ns,0.014865
dtc_tile,period_ns,0.943
dtc_tile,power_mw,6.88181
dtc_tile,setup_slack_ns,0.030581
dtc_tile,synth_cells,12282
dtc_tile,timed_endpoints,11580
dtc_tile,wire_length_um,60929.5
dtc_tile_g12,bench_blend_beats,20480
dtc_tile_g12,bench_blend_cycles_per_beat,1
dtc_tile_g12,bench_blend_end_ns,17137
dtc_tile_g12,bench_blend_start_ns,57.546
dtc_tile_g12,bench_cycles,20555
dtc_tile_g12,cell_area_um2,2500.19
dtc_tile_g12,core_area_um2,3694.11
dtc_tile_g12,die_area_um2,3694.11
dtc_tile_g12,excepted_endpoints,0
dtc_tile_g12,exceptions,4
dtc_tile_g12,hold_slack_ns,0.013649
dtc_tile_g12,period_ns,0.833
dtc_tile_g12,power_mw,7.99086
dtc_tile_g12,setup_slack_ns,0.025669
dtc_tile_g12,synth_cells,12562
dtc_tile_g12,timed_endpoints,11580
dtc_tile_g12,wire_length_um,63716.9
dtc_tile_g12_spares,bench_blend_beats,20480
dtc_tile_g12_spares,bench_blend_cycles_per_beat,1
dtc_tile_g12_spares,bench_blend_end_ns,17137
dtc_tile_g12_spares,bench_blend_start_ns,57.546
dtc_tile_g12_spares,bench_cycles,20555
dtc_tile_g12_spares,cell_area_um2,2500.19
dtc_tile_g12_spares,core_area_um2,3694.11
dtc_tile_g12_spares,die_area_um2,3694.11
dtc_tile_g12_spares,excepted_endpoints,0
dtc_tile_g12_spares,exceptions,4
dtc_tile_g12_spares,hold_slack_ns,0.013649
dtc_tile_g12_spares,period_ns,0.833
dtc_tile_g12_spares,power_mw,7.99086
dtc_tile_g12_spares,setup_slack_ns,0.025669
dtc_tile_g12_spares,synth_cells,12562
dtc_tile_g12_spares,timed_endpoints,11580
dtc_tile_g12_spares,wire_length_um,63716.9
dtc_tile_spares,bench_blend_beats,20480
dtc_tile_spares,bench_blend_cycles_per_beat,1
dtc_tile_spares,bench_blend_end_ns,19397.3
dtc_tile_spares,bench_blend_start_ns,65.136
dtc_tile_spares,bench_cycles,20555
dtc_tile_spares,cell_area_um2,2417.04
dtc_tile_spares,core_area_um2,3694.11
dtc_tile_spares,die_area_um2,3694.11
dtc_tile_spares,excepted_endpoints,0
dtc_tile_spares,exceptions,4
dtc_tile_spares,hold_slack_ns,0.014865
dtc_tile_spares,period_ns,0.943
dtc_tile_spares,power_mw,6.88181
dtc_tile_spares,setup_slack_ns,0.030581
dtc_tile_spares,synth_cells,12282
dtc_tile_spares,timed_endpoints,11580
dtc_tile_spares,wire_length_um,60929.5
dtc_top,bench_bist_cycles,20505
dtc_top,bench_blend_cycles_per_beat,1.0007
dtc_top,bench_blend_end_ns,78877.7
dtc_top,bench_blend_start_ns,59566
dtc_top,bench_cycles,83900
dtc_top,bench_split_blend_cycles_per_beat,1.0008
dtc_top,bench_split_cycles_per_kpixel,247.46
dtc_top,bench_update_cycles_per_kpixel,250.58
dtc_top,bench_west_to_east_cycles,15
dtc_top,cell_area_um2,4332.27
dtc_top,core_area_um2,110048
dtc_top,die_area_um2,110048
dtc_top,excepted_endpoints,4400
dtc_top,exceptions,22
dtc_top,hold_slack_ns,0.015691
dtc_top,max_delays_ns,5.943
dtc_top,multicycles,3
dtc_top,period_ns,0.943
dtc_top,power_mw,86.9738
dtc_top,setup_slack_ns,0.037657
dtc_top,synth_cells,23746
dtc_top,timed_endpoints,26253
dtc_top,wire_length_um,507839
dtc_top_eco,bench_bist_cycles,20511
dtc_top_eco,bench_blend_cycles_per_beat,1.0007
dtc_top_eco,bench_blend_end_ns,78877.7
dtc_top_eco,bench_blend_start_ns,59566
dtc_top_eco,bench_cycles,83900
dtc_top_eco,bench_split_blend_cycles_per_beat,1.001
dtc_top_eco,bench_split_cycles_per_kpixel,247.49
dtc_top_eco,bench_update_cycles_per_kpixel,250.58
dtc_top_eco,bench_west_to_east_cycles,15
dtc_top_eco,cell_area_um2,4402.64
dtc_top_eco,core_area_um2,110048
dtc_top_eco,die_area_um2,110048
dtc_top_eco,excepted_endpoints,4400
dtc_top_eco,exceptions,22
dtc_top_eco,hold_slack_ns,0.012937
dtc_top_eco,max_delays_ns,5.943
dtc_top_eco,multicycles,3
dtc_top_eco,period_ns,0.943
dtc_top_eco,power_mw,86.8767
dtc_top_eco,setup_slack_ns,0.045674
dtc_top_eco,synth_cells,23448
dtc_top_eco,timed_endpoints,26245
dtc_top_eco,wire_length_um,509292
dtc_top_g12,bench_bist_cycles,20505
dtc_top_g12,bench_blend_cycles_per_beat,1.0007
dtc_top_g12,bench_blend_end_ns,69835
dtc_top_g12,bench_blend_start_ns,52776
dtc_top_g12,bench_cycles,84100
dtc_top_g12,bench_split_blend_cycles_per_beat,1.0008
dtc_top_g12,bench_split_cycles_per_kpixel,247.46
dtc_top_g12,bench_update_cycles_per_kpixel,250.58
dtc_top_g12,bench_west_to_east_cycles,15
dtc_top_g12,cell_area_um2,4357.17
dtc_top_g12,core_area_um2,110048
dtc_top_g12,die_area_um2,110048
dtc_top_g12,excepted_endpoints,4400
dtc_top_g12,exceptions,22
dtc_top_g12,hold_slack_ns,0.014197
dtc_top_g12,max_delays_ns,5.833
dtc_top_g12,multicycles,3
dtc_top_g12,period_ns,0.833
dtc_top_g12,power_mw,97.9215
dtc_top_g12,setup_slack_ns,0.022478
dtc_top_g12,synth_cells,23644
dtc_top_g12,timed_endpoints,26257
dtc_top_g12,wire_length_um,516334
dtc_top_g12_spares,bench_bist_cycles,20505
dtc_top_g12_spares,bench_blend_cycles_per_beat,1.0007
dtc_top_g12_spares,bench_blend_end_ns,69835
dtc_top_g12_spares,bench_blend_start_ns,52776
dtc_top_g12_spares,bench_cycles,84100
dtc_top_g12_spares,bench_split_blend_cycles_per_beat,1.0008
dtc_top_g12_spares,bench_split_cycles_per_kpixel,247.46
dtc_top_g12_spares,bench_update_cycles_per_kpixel,250.58
dtc_top_g12_spares,bench_west_to_east_cycles,15
dtc_top_g12_spares,cell_area_um2,4429.26
dtc_top_g12_spares,core_area_um2,110048
dtc_top_g12_spares,die_area_um2,110048
dtc_top_g12_spares,excepted_endpoints,4400
dtc_top_g12_spares,exceptions,22
dtc_top_g12_spares,hold_slack_ns,0.014195
dtc_top_g12_spares,max_delays_ns,5.833
dtc_top_g12_spares,multicycles,3
dtc_top_g12_spares,period_ns,0.833
dtc_top_g12_spares,power_mw,97.9259
dtc_top_g12_spares,setup_slack_ns,0.022472
dtc_top_g12_spares,synth_cells,23644
dtc_top_g12_spares,timed_endpoints,26257
dtc_top_g12_spares,wire_length_um,516632
dtc_top_metal,bench_bist_cycles,20511
dtc_top_metal,bench_blend_cycles_per_beat,1.0007
dtc_top_metal,bench_blend_end_ns,78877.7
dtc_top_metal,bench_blend_start_ns,59566
dtc_top_metal,bench_cycles,83900
dtc_top_metal,bench_split_blend_cycles_per_beat,1.001
dtc_top_metal,bench_split_cycles_per_kpixel,247.49
dtc_top_metal,bench_update_cycles_per_kpixel,250.58
dtc_top_metal,bench_west_to_east_cycles,15
dtc_top_metal,cell_area_um2,4402.64
dtc_top_metal,core_area_um2,110048
dtc_top_metal,die_area_um2,110048
dtc_top_metal,excepted_endpoints,4400
dtc_top_metal,exceptions,22
dtc_top_metal,hold_slack_ns,0.012937
dtc_top_metal,max_delays_ns,5.943
dtc_top_metal,multicycles,3
dtc_top_metal,period_ns,0.943
dtc_top_metal,power_mw,86.8767
dtc_top_metal,setup_slack_ns,0.045674
dtc_top_metal,synth_cells,23448
dtc_top_metal,timed_endpoints,26245
dtc_top_metal,wire_length_um,509292
dtc_top_spares,bench_bist_cycles,20505
dtc_top_spares,bench_blend_cycles_per_beat,1.0007
dtc_top_spares,bench_blend_end_ns,78877.7
dtc_top_spares,bench_blend_start_ns,59566
dtc_top_spares,bench_cycles,83900
dtc_top_spares,bench_split_blend_cycles_per_beat,1.0008
dtc_top_spares,bench_split_cycles_per_kpixel,247.46
dtc_top_spares,bench_update_cycles_per_kpixel,250.58
dtc_top_spares,bench_west_to_east_cycles,15
dtc_top_spares,cell_area_um2,4417.87
dtc_top_spares,core_area_um2,110048
dtc_top_spares,die_area_um2,110048
dtc_top_spares,excepted_endpoints,4400
dtc_top_spares,exceptions,22
dtc_top_spares,hold_slack_ns,0.015691
dtc_top_spares,max_delays_ns,5.943
dtc_top_spares,multicycles,3
dtc_top_spares,period_ns,0.943
dtc_top_spares,power_mw,86.9778
dtc_top_spares,setup_slack_ns,0.037385
dtc_top_spares,synth_cells,23746
dtc_top_spares,timed_endpoints,26253
dtc_top_spares,wire_length_um,508207
