# Wiring faults of the routed design

# Count opens, dead ends, rings and joints by metal alone, a check of the
# placer and router's own that OpenROAD does not have.
set wiring_faults [check_wiring]
