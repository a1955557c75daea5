# Design repair hook of the placement stage

# Buffer the ports under case analysis too, so that scan_en gets its tree.
repair_design -case_ports
