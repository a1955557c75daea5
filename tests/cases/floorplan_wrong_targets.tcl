# Floorplan targets that the placed design must fail

set scan_chains 11
set signal_layers M2-M8
set top_signal_layer M8
set target_utilization 70.0
