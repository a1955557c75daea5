# Hold repair hook of global routing

# Pad only the ends that miss the margin. By default the repair also pads ends
# that meet it narrowly, which took some 1,900 buffers.
repair_timing -hold -hold_margin $hold_margin_route -hold_missed_only
