# Leave the data input of one output valid register undriven
/\\g_engine\[3\]\.u_engine\.u_output_reorder\.det_ext_valid\$_SDFF_PP0_ /,/;/s/\.D([^)]*)/.D(reset_case_undriven)/
