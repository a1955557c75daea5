# Select the scaled a-priori value with the pass setting instead of its next value
s/apri_second <= window_scale_next ? apri_scaled : ldpc_apri_in;/apri_second <= window_scale ? apri_scaled : ldpc_apri_in;/
