name,figure,value
leduc_ulu,bench_fence_ack_cycles,6
leduc_ulu,bench_write_interval_cycles,6.84
leduc_ulu,cell_area_um2,13230.8
leduc_ulu,core_area_um2,88835.9
leduc_ulu,die_area_um2,90155.1
leduc_ulu,excepted_endpoints,318
leduc_ulu,exceptions,18
leduc_ulu,hold_slack_ns,0.002868
leduc_ulu,max_delays_ns,14.714
leduc_ulu,period_ns,0.714
leduc_ulu,power_mw,86.2638
leduc_ulu,setup_slack_ns,0.007429
leduc_ulu,synth_cells,59236
leduc_ulu,timed_endpoints,88411
leduc_ulu,wire_length_um,1.43405e+06
leduc_ulu_base,bench_fence_ack_cycles,6
leduc_ulu_base,bench_write_interval_cycles,6.84
leduc_ulu_base,cell_area_um2,12963.6
leduc_ulu_base,core_area_um2,88835.9
leduc_ulu_base,die_area_um2,90155.1
leduc_ulu_base,excepted_endpoints,316
leduc_ulu_base,exceptions,18
leduc_ulu_base,hold_slack_ns,0.003118
leduc_ulu_base,max_delays_ns,14.714
leduc_ulu_base,period_ns,0.714
leduc_ulu_base,power_mw,85.6486
leduc_ulu_base,setup_slack_ns,0.001812
leduc_ulu_base,synth_cells,58528
leduc_ulu_base,timed_endpoints,88276
leduc_ulu_base,wire_length_um,1.51651e+06
