
# Widen the derate on the register files because their Liberty is a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_*]

# Lengthen their setup and hold times by 10% for the same reason.
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeregfile_*]
