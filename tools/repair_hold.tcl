# Hold repair hook of global routing

# Pad only the ends that miss the margin, here 10 ps. By default the repair
# also pads ends that meet it narrowly, which took some 1,900 buffers. The
# margin is twice that after the tree, because detailed routing took 7 ps of
# hold from a path that the global routes had left at 5 ps.
repair_timing -hold -hold_margin [expr {2 * $hold_margin}] -hold_missed_only
