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
cwr,cell_area_um2,6062.51
cwr,core_area_um2,155553
cwr,die_area_um2,157554
cwr,excepted_endpoints,352
cwr,exceptions,14
cwr,hold_slack_ns,0.01064
cwr,max_delays_ns,11.4766
cwr,period_ns,0.976562
cwr,power_mw,243.76
cwr,setup_slack_ns,0.025057
cwr,synth_cells,29132
cwr,timed_endpoints,24740
cwr,wire_length_um,559292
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
cwr_packer,cell_area_um2,4429.67
cwr_packer,core_area_um2,13276.7
cwr_packer,die_area_um2,13786
cwr_packer,excepted_endpoints,0
cwr_packer,exceptions,1
cwr_packer,hold_slack_ns,0.003555
cwr_packer,period_ns,0.976562
cwr_packer,power_mw,39.5664
cwr_packer,setup_slack_ns,0.02784
cwr_packer,synth_cells,21773
cwr_packer,timed_endpoints,33836
cwr_packer,wire_length_um,211552
