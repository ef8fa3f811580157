name,figure,value
cwr,bench_backtoback_port0_beats_per_cycle,1
cwr,bench_backtoback_port1_beats_per_cycle,1
cwr,bench_backtoback_port2_beats_per_cycle,1
cwr,bench_backtoback_port3_beats_per_cycle,1
cwr,bench_cycles,18635
cwr,bench_fetch_offset_worst_cycles,732
cwr,bench_ingress_beats_per_cycle,4
cwr,bench_partial_beats_per_cycle,1
cwr,cell_area_um2,6226.33
cwr,core_area_um2,143845
cwr,die_area_um2,145748
cwr,excepted_endpoints,352
cwr,exceptions,14
cwr,hold_slack_ns,0.009057
cwr,max_delays_ns,11.4766
cwr,period_ns,0.976562
cwr,power_mw,232.722
cwr,setup_slack_ns,0.034452
cwr,synth_cells,30275
cwr,timed_endpoints,24740
cwr,wire_length_um,547916
cwr_packer,bench_backtoback_port0_beats_per_cycle,1
cwr_packer,bench_backtoback_port1_beats_per_cycle,1
cwr_packer,bench_backtoback_port2_beats_per_cycle,1
cwr_packer,bench_backtoback_port3_beats_per_cycle,1
cwr_packer,bench_cycles,18635
cwr_packer,bench_fetch_offset_worst_cycles,732
cwr_packer,bench_ingress_beats_per_cycle,4
cwr_packer,bench_partial_beats_per_cycle,1
cwr_packer,cell_area_um2,3996.04
cwr_packer,core_area_um2,12434.8
cwr_packer,die_area_um2,12941.9
cwr_packer,excepted_endpoints,0
cwr_packer,exceptions,1
cwr_packer,hold_slack_ns,0.008104
cwr_packer,period_ns,0.976562
cwr_packer,power_mw,37.5733
cwr_packer,setup_slack_ns,0.029046
cwr_packer,synth_cells,17943
cwr_packer,timed_endpoints,33383
cwr_packer,wire_length_um,203015
