name,figure,value
scd,bench_trellis_gbps,7.2029
scd,bench_turnaround_cycles,266
scd,cell_area_um2,10704
scd,core_area_um2,55532.3
scd,die_area_um2,58853
scd,excepted_endpoints,74
scd,exceptions,12
scd,hold_slack_ns,0.005164
scd,max_delays_ns,7.499
scd,period_ns,0.833
scd,power_mw,149.357
scd,setup_slack_ns,0.030007
scd,synth_cells,62827
scd,timed_endpoints,62480
scd,wire_length_um,635933
