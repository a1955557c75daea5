# Synthesis bound on the a-priori scaler of scd_eco
#
# The scaler sits in the one-cycle path from the second a-priori register to
# the forward sum register, in the setup reserve that the base layout keeps.
# Synthesis must build it as a fast table, not as a chain of adders, so these
# paths get the base layout's arrival less that reserve.
set_max_delay 450 -from [get_cells {g_engine\[*\].u_engine.apri_second\[*\]*}] \
    -to [get_cells {g_engine\[*\].u_engine.forward_sum_third\[*\]*}]
