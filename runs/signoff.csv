name,figure,value
scd,bench_trellis_gbps,7.2029
scd,bench_turnaround_cycles,266
scd,cell_area_um2,10737.4
scd,core_area_um2,55532.3
scd,die_area_um2,58853
scd,excepted_endpoints,74
scd,exceptions,12
scd,hold_slack_ns,0.014955
scd,max_delays_ns,7.499
scd,period_ns,0.833
scd,power_mw,149.199
scd,setup_slack_ns,0.03069
scd,synth_cells,62504
scd,timed_endpoints,62484
scd,wire_length_um,635623
scd_compact,bench_trellis_gbps,7.2029
scd_compact,bench_turnaround_cycles,266
scd_compact,cell_area_um2,10885.5
scd_compact,core_area_um2,47866.4
scd_compact,die_area_um2,50787.2
scd_compact,excepted_endpoints,74
scd_compact,exceptions,12
scd_compact,hold_slack_ns,0.013542
scd_compact,max_delays_ns,7.499
scd_compact,period_ns,0.833
scd_compact,power_mw,148.921
scd_compact,setup_slack_ns,0.023226
scd_compact,synth_cells,62504
scd_compact,timed_endpoints,62484
scd_compact,wire_length_um,645415
scd_compact_m1,bench_trellis_gbps,7.2029
scd_compact_m1,bench_turnaround_cycles,266
scd_compact_m1,cell_area_um2,10885.5
scd_compact_m1,core_area_um2,47866.4
scd_compact_m1,die_area_um2,50787.2
scd_compact_m1,excepted_endpoints,76
scd_compact_m1,exceptions,12
scd_compact_m1,hold_slack_ns,0.013264
scd_compact_m1,max_delays_ns,7.499
scd_compact_m1,metal_eco_cells_added_or_moved,0
scd_compact_m1,period_ns,0.833
scd_compact_m1,power_mw,147.79
scd_compact_m1,setup_slack_ns,0.011635
scd_compact_m1,synth_cells,62284
scd_compact_m1,timed_endpoints,62632
scd_compact_m1,wire_length_um,663146
scd_eco,bench_trellis_gbps,7.2029
scd_eco,bench_turnaround_cycles,266
scd_eco,cell_area_um2,10781.2
scd_eco,core_area_um2,55532.3
scd_eco,die_area_um2,58853
scd_eco,eco_cells_added_or_moved,424
scd_eco,excepted_endpoints,76
scd_eco,exceptions,12
scd_eco,hold_slack_ns,0.013853
scd_eco,max_delays_ns,7.499
scd_eco,period_ns,0.833
scd_eco,power_mw,147.931
scd_eco,setup_slack_ns,0.030613
scd_eco,synth_cells,62135
scd_eco,timed_endpoints,62632
scd_eco,wire_length_um,644649
scd_fast,bench_trellis_gbps,7.8023
scd_fast,bench_turnaround_cycles,266
scd_fast,cell_area_um2,11040.9
scd_fast,core_area_um2,55532.3
scd_fast,die_area_um2,58853
scd_fast,excepted_endpoints,74
scd_fast,exceptions,12
scd_fast,hold_slack_ns,0.013575
scd_fast,max_delays_ns,7.435
scd_fast,period_ns,0.769
scd_fast,power_mw,156.815
scd_fast,setup_slack_ns,0.050542
scd_fast,synth_cells,62731
scd_fast,timed_endpoints,62484
scd_fast,wire_length_um,616251
scd_fast_m1,bench_trellis_gbps,7.8023
scd_fast_m1,bench_turnaround_cycles,266
scd_fast_m1,cell_area_um2,11040.9
scd_fast_m1,core_area_um2,55532.3
scd_fast_m1,die_area_um2,58853
scd_fast_m1,excepted_endpoints,74
scd_fast_m1,exceptions,12
scd_fast_m1,hold_slack_ns,0.013576
scd_fast_m1,max_delays_ns,7.435
scd_fast_m1,metal_eco_cells_added_or_moved,0
scd_fast_m1,period_ns,0.769
scd_fast_m1,power_mw,156.841
scd_fast_m1,setup_slack_ns,0.050542
scd_fast_m1,synth_cells,63347
scd_fast_m1,timed_endpoints,62484
scd_fast_m1,wire_length_um,616648
scd_rf,bench_trellis_gbps,7.2029
scd_rf,bench_turnaround_cycles,266
scd_rf,cell_area_um2,10827.6
scd_rf,core_area_um2,42554.6
scd_rf,die_area_um2,45198.3
scd_rf,excepted_endpoints,74
scd_rf,exceptions,12
scd_rf,hold_slack_ns,0.014132
scd_rf,max_delays_ns,7.499
scd_rf,period_ns,0.833
scd_rf,power_mw,147.13
scd_rf,setup_slack_ns,0.034336
scd_rf,synth_cells,61986
scd_rf,timed_endpoints,60852
scd_rf,wire_length_um,607507
