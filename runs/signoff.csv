name,figure,value
cwr,bench_backtoback_port0_beats_per_cycle,1
cwr,bench_backtoback_port1_beats_per_cycle,1
cwr,bench_backtoback_port2_beats_per_cycle,1
cwr,bench_backtoback_port3_beats_per_cycle,1
cwr,bench_cycles,18635
cwr,bench_fetch_offset_worst_cycles,731
cwr,bench_ingress_beats_per_cycle,4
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
cwr,cell_area_um2,6033.06
cwr,core_area_um2,214284
cwr,die_area_um2,216392
cwr,excepted_endpoints,352
cwr,exceptions,14
cwr,hold_slack_ns,0.008354
cwr,max_delays_ns,11.4766
cwr,period_ns,0.976562
cwr,power_mw,250.825
cwr,setup_slack_ns,0.020818
cwr,synth_cells,29210
cwr,timed_endpoints,24836
cwr,wire_length_um,587542
cwr_packer,bench_backtoback_port0_beats_per_cycle,1
cwr_packer,bench_backtoback_port1_beats_per_cycle,1
cwr_packer,bench_backtoback_port2_beats_per_cycle,1
cwr_packer,bench_backtoback_port3_beats_per_cycle,1
cwr_packer,bench_cycles,18635
cwr_packer,bench_fetch_offset_worst_cycles,731
cwr_packer,bench_ingress_beats_per_cycle,4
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
cwr_packer,cell_area_um2,7590.06
cwr_packer,core_area_um2,18781.7
cwr_packer,die_area_um2,19412.9
cwr_packer,excepted_endpoints,0
cwr_packer,exceptions,1
cwr_packer,hold_slack_ns,0.006979
cwr_packer,period_ns,0.976562
cwr_packer,power_mw,40.7353
cwr_packer,setup_slack_ns,0.027955
cwr_packer,synth_cells,35536
cwr_packer,timed_endpoints,46452
cwr_packer,wire_length_um,304194
