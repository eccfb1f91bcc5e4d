name,figure,value
mdu_slice,bench_cycles,1831
mdu_slice,bench_forward_rate,4
mdu_slice,bench_power_from_ns,1644.64
mdu_slice,bench_power_to_ns,2019.78
mdu_slice,cell_area_um2,2279.74
mdu_slice,core_area_um2,5207.54
mdu_slice,die_area_um2,5544.05
mdu_slice,excepted_endpoints,0
mdu_slice,exceptions,7
mdu_slice,hold_slack_ns,0.009923
mdu_slice,period_ns,1.176
mdu_slice,power_mw,16.4274
mdu_slice,setup_slack_ns,0.061832
mdu_slice,synth_cells,12848
mdu_slice,timed_endpoints,24326
mdu_slice,wire_length_um,103915
mdu_slice_eco,bench_bist_ahb_start_to_done,5152
mdu_slice_eco,bench_bist_mode_cycles,5147
mdu_slice_eco,bench_bist_tap_start_to_done,5167
mdu_slice_eco,bench_cycles,1831
mdu_slice_eco,bench_forward_rate,4
mdu_slice_eco,bench_power_from_ns,1644.64
mdu_slice_eco,bench_power_to_ns,2019.78
mdu_slice_eco,cell_area_um2,2303.96
mdu_slice_eco,core_area_um2,5207.54
mdu_slice_eco,die_area_um2,5544.05
mdu_slice_eco,excepted_endpoints,0
mdu_slice_eco,exceptions,7
mdu_slice_eco,hold_slack_ns,0.010807
mdu_slice_eco,period_ns,1.176
mdu_slice_eco,power_mw,16.5086
mdu_slice_eco,setup_slack_ns,0.061291
mdu_slice_eco,synth_cells,12911
mdu_slice_eco,timed_endpoints,24352
mdu_slice_eco,wire_length_um,111262
mdu_slice_metal,bench_bist_ahb_start_to_done,5152
mdu_slice_metal,bench_bist_mode_cycles,5147
mdu_slice_metal,bench_bist_tap_start_to_done,5167
mdu_slice_metal,bench_cycles,1831
mdu_slice_metal,bench_forward_rate,4
mdu_slice_metal,bench_power_from_ns,1644.64
mdu_slice_metal,bench_power_to_ns,2019.78
mdu_slice_metal,cell_area_um2,2345.91
mdu_slice_metal,core_area_um2,5207.54
mdu_slice_metal,die_area_um2,5544.05
mdu_slice_metal,excepted_endpoints,0
mdu_slice_metal,exceptions,7
mdu_slice_metal,hold_slack_ns,0.011016
mdu_slice_metal,period_ns,1.176
mdu_slice_metal,power_mw,16.565
mdu_slice_metal,setup_slack_ns,0.061384
mdu_slice_metal,synth_cells,12911
mdu_slice_metal,timed_endpoints,24352
mdu_slice_metal,wire_length_um,111676
mdu_slice_spares,bench_bist_ahb_start_to_done,5152
mdu_slice_spares,bench_bist_mode_cycles,5147
mdu_slice_spares,bench_bist_tap_start_to_done,5167
mdu_slice_spares,bench_cycles,1831
mdu_slice_spares,bench_forward_rate,4
mdu_slice_spares,bench_power_from_ns,1644.64
mdu_slice_spares,bench_power_to_ns,2019.78
mdu_slice_spares,cell_area_um2,2345.91
mdu_slice_spares,core_area_um2,5207.54
mdu_slice_spares,die_area_um2,5544.05
mdu_slice_spares,excepted_endpoints,0
mdu_slice_spares,exceptions,7
mdu_slice_spares,hold_slack_ns,0.011018
mdu_slice_spares,period_ns,1.176
mdu_slice_spares,power_mw,16.565
mdu_slice_spares,setup_slack_ns,0.061384
mdu_slice_spares,synth_cells,12911
mdu_slice_spares,timed_endpoints,24352
mdu_slice_spares,wire_length_um,111671
mdu_top,bench_cycles,1831
mdu_top,bench_forward_rate,4
mdu_top,bench_power_from_ns,1644.64
mdu_top,bench_power_to_ns,2019.78
mdu_top,cell_area_um2,4361.08
mdu_top,core_area_um2,42609.3
mdu_top,die_area_um2,43594.3
mdu_top,excepted_endpoints,4614
mdu_top,exceptions,25
mdu_top,hold_slack_ns,0.010485
mdu_top,max_delays_ns,1.176
mdu_top,period_ns,1.176
mdu_top,power_mw,93.1498
mdu_top,setup_slack_ns,0.064422
mdu_top,synth_cells,20708
mdu_top,timed_endpoints,59124
mdu_top,wire_length_um,313080
mdu_top_eco,bench_bist_ahb_start_to_done,5152
mdu_top_eco,bench_bist_mode_cycles,5147
mdu_top_eco,bench_bist_tap_start_to_done,5167
mdu_top_eco,bench_cycles,1831
mdu_top_eco,bench_forward_rate,4
mdu_top_eco,bench_power_from_ns,1644.64
mdu_top_eco,bench_power_to_ns,2019.78
mdu_top_eco,cell_area_um2,4383.1
mdu_top_eco,core_area_um2,42609.3
mdu_top_eco,die_area_um2,43594.3
mdu_top_eco,excepted_endpoints,4624
mdu_top_eco,exceptions,25
mdu_top_eco,hold_slack_ns,0.012089
mdu_top_eco,max_delays_ns,1.176
mdu_top_eco,period_ns,1.176
mdu_top_eco,power_mw,93.5507
mdu_top_eco,setup_slack_ns,0.034658
mdu_top_eco,synth_cells,20854
mdu_top_eco,timed_endpoints,59169
mdu_top_eco,wire_length_um,322305
mdu_top_metal,bench_bist_ahb_start_to_done,5152
mdu_top_metal,bench_bist_mode_cycles,5147
mdu_top_metal,bench_bist_tap_start_to_done,5167
mdu_top_metal,bench_cycles,1831
mdu_top_metal,bench_forward_rate,4
mdu_top_metal,bench_power_from_ns,1644.64
mdu_top_metal,bench_power_to_ns,2019.78
mdu_top_metal,cell_area_um2,4520.7
mdu_top_metal,core_area_um2,42609.3
mdu_top_metal,die_area_um2,43594.3
mdu_top_metal,excepted_endpoints,4626
mdu_top_metal,exceptions,25
mdu_top_metal,hold_slack_ns,0.008326
mdu_top_metal,max_delays_ns,1.176
mdu_top_metal,period_ns,1.176
mdu_top_metal,power_mw,93.923
mdu_top_metal,setup_slack_ns,0.034934
mdu_top_metal,synth_cells,20854
mdu_top_metal,timed_endpoints,59173
mdu_top_metal,wire_length_um,323724
mdu_top_rev13,bench_bist_ahb_start_to_done,5152
mdu_top_rev13,bench_bist_mode_cycles,5147
mdu_top_rev13,bench_bist_tap_start_to_done,5167
mdu_top_rev13,bench_cycles,1831
mdu_top_rev13,bench_forward_rate,4
mdu_top_rev13,bench_power_from_ns,1644.64
mdu_top_rev13,bench_power_to_ns,2019.78
mdu_top_rev13,cell_area_um2,4520.7
mdu_top_rev13,core_area_um2,42609.3
mdu_top_rev13,die_area_um2,43594.3
mdu_top_rev13,excepted_endpoints,4640
mdu_top_rev13,exceptions,27
mdu_top_rev13,hold_slack_ns,0.007303
mdu_top_rev13,max_delays_ns,1.176
mdu_top_rev13,period_ns,1.176
mdu_top_rev13,power_mw,93.9232
mdu_top_rev13,setup_slack_ns,0.034963
mdu_top_rev13,synth_cells,20894
mdu_top_rev13,timed_endpoints,59196
mdu_top_rev13,wire_length_um,324153
mdu_top_rev14,bench_bist_ahb_start_to_done,5152
mdu_top_rev14,bench_bist_mode_cycles,5147
mdu_top_rev14,bench_bist_tap_start_to_done,5167
mdu_top_rev14,bench_cycles,1831
mdu_top_rev14,bench_forward_rate,4
mdu_top_rev14,bench_power_from_ns,1644.64
mdu_top_rev14,bench_power_to_ns,2019.78
mdu_top_rev14,cell_area_um2,4520.7
mdu_top_rev14,core_area_um2,42609.3
mdu_top_rev14,die_area_um2,43594.3
mdu_top_rev14,excepted_endpoints,4612
mdu_top_rev14,exceptions,27
mdu_top_rev14,hold_slack_ns,0.007303
mdu_top_rev14,max_delays_ns,1.176
mdu_top_rev14,period_ns,1.176
mdu_top_rev14,power_mw,93.9232
mdu_top_rev14,setup_slack_ns,0.034963
mdu_top_rev14,synth_cells,20902
mdu_top_rev14,timed_endpoints,59196
mdu_top_rev14,wire_length_um,324112
mdu_top_spares,bench_bist_ahb_start_to_done,5152
mdu_top_spares,bench_bist_mode_cycles,5147
mdu_top_spares,bench_bist_tap_start_to_done,5167
mdu_top_spares,bench_cycles,1831
mdu_top_spares,bench_forward_rate,4
mdu_top_spares,bench_power_from_ns,1644.64
mdu_top_spares,bench_power_to_ns,2019.78
mdu_top_spares,cell_area_um2,4520.7
mdu_top_spares,core_area_um2,42609.3
mdu_top_spares,die_area_um2,43594.3
mdu_top_spares,excepted_endpoints,4624
mdu_top_spares,exceptions,25
mdu_top_spares,hold_slack_ns,0.008326
mdu_top_spares,max_delays_ns,1.176
mdu_top_spares,period_ns,1.176
mdu_top_spares,power_mw,93.923
mdu_top_spares,setup_slack_ns,0.034934
mdu_top_spares,synth_cells,20854
mdu_top_spares,timed_endpoints,59169
mdu_top_spares,wire_length_um,323624
