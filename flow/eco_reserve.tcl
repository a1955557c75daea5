# Setup reserve for the functional ECO

# Tighten the paths from the a-priori input registers for repair only.
# The ECO's scaler goes between these registers and the branch-metric
# register and needs 300 ps of setup slack at SS on the routed layout, which
# repair would else give away to area. Sign-off never reads this file.
set eco_registers [get_cells {g_engine\[*\].u_engine.ldpc_apri_in\[*\]* g_engine\[*\].u_engine.apri_second\[*\]*}]
set_max_delay [expr {[get_property [get_clocks clk_core] period] - $eco_slack_reserve}] -from $eco_registers
