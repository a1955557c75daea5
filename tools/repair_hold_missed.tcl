# Hold repair of the ends under a margin

# Pad only the ends that miss hold_repair_margin (ps). By default the repair
# also pads ends that meet it narrowly.
repair_timing -hold -hold_margin $hold_repair_margin -hold_missed_only
