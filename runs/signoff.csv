name,figure,value
cwr,bench_backtoback_port0_beats_per_cycle,1
cwr,bench_backtoback_port1_beats_per_cycle,1
cwr,bench_backtoback_port2_beats_per_cycle,1
cwr,bench_backtoback_port3_beats_per_cycle,1
cwr,bench_cycles,18635
cwr,bench_fetch_offset_worst_cycles,731
cwr,bench_four_long_then_short_beats_per_cycle,1
cwr,bench_ingress_beats_per_cycle,4
cwr,bench_new_symbol_behind_four_old_beats_per_cycle,1
cwr,bench_new_symbol_behind_old_beats_per_cycle,1
cwr,bench_partial_beats_per_cycle,1
cwr,bench_profile_change_17_20_beats_per_cycle,1
cwr,bench_profile_change_25_beats_per_cycle,1
cwr,bench_profile_change_64_72_beats_per_cycle,1
cwr,bench_profile_change_9_12_beats_per_cycle,1
cwr,bench_profile_change_groups_17_20_beats_per_cycle,1
cwr,bench_profile_change_groups_25_beats_per_cycle,1
cwr,bench_profile_change_groups_64_72_beats_per_cycle,1
cwr,bench_profile_change_groups_9_12_beats_per_cycle,1
cwr,bench_profile_change_groups_mixed_beats_per_cycle,1
cwr,bench_profile_change_mixed_beats_per_cycle,1
cwr,bench_short_after_long_1517_1500_beats_per_cycle,0.9998
cwr,bench_short_after_long_one_word_beats_per_cycle,0.9998
cwr,bench_sustained_four_port_beats_per_cycle,0.9997
cwr,bench_three_long_then_short_beats_per_cycle,1
cwr,cell_area_um2,6174.7
cwr,core_area_um2,206918
cwr,die_area_um2,208982
cwr,excepted_endpoints,344
cwr,exceptions,15
cwr,hold_slack_ns,0.009259
cwr,max_delays_ns,11.4766
cwr,period_ns,0.976562
cwr,power_mw,258.298
cwr,setup_slack_ns,0.018535
cwr,synth_cells,29261
cwr,timed_endpoints,24826
cwr,wire_length_um,596941
cwr_packer,bench_backtoback_port0_beats_per_cycle,1
cwr_packer,bench_backtoback_port1_beats_per_cycle,1
cwr_packer,bench_backtoback_port2_beats_per_cycle,1
cwr_packer,bench_backtoback_port3_beats_per_cycle,1
cwr_packer,bench_cycles,18635
cwr_packer,bench_fetch_offset_worst_cycles,731
cwr_packer,bench_four_long_then_short_beats_per_cycle,1
cwr_packer,bench_ingress_beats_per_cycle,4
cwr_packer,bench_new_symbol_behind_four_old_beats_per_cycle,1
cwr_packer,bench_new_symbol_behind_old_beats_per_cycle,1
cwr_packer,bench_partial_beats_per_cycle,1
cwr_packer,bench_profile_change_17_20_beats_per_cycle,1
cwr_packer,bench_profile_change_25_beats_per_cycle,1
cwr_packer,bench_profile_change_64_72_beats_per_cycle,1
cwr_packer,bench_profile_change_9_12_beats_per_cycle,1
cwr_packer,bench_profile_change_groups_17_20_beats_per_cycle,1
cwr_packer,bench_profile_change_groups_25_beats_per_cycle,1
cwr_packer,bench_profile_change_groups_64_72_beats_per_cycle,1
cwr_packer,bench_profile_change_groups_9_12_beats_per_cycle,1
cwr_packer,bench_profile_change_groups_mixed_beats_per_cycle,1
cwr_packer,bench_profile_change_mixed_beats_per_cycle,1
cwr_packer,bench_short_after_long_1517_1500_beats_per_cycle,0.9998
cwr_packer,bench_short_after_long_one_word_beats_per_cycle,0.9998
cwr_packer,bench_sustained_four_port_beats_per_cycle,0.9997
cwr_packer,bench_three_long_then_short_beats_per_cycle,1
cwr_packer,cell_area_um2,7316.91
cwr_packer,core_area_um2,18522.6
cwr_packer,die_area_um2,19131.5
cwr_packer,excepted_endpoints,0
cwr_packer,exceptions,1
cwr_packer,hold_slack_ns,0.009096
cwr_packer,period_ns,0.976562
cwr_packer,power_mw,41.9301
cwr_packer,setup_slack_ns,0.013999
cwr_packer,synth_cells,34971
cwr_packer,timed_endpoints,44246
cwr_packer,wire_length_um,276557
