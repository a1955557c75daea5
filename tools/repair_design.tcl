# Design repair hook of placement and global routing

# Lift the case analysis on the test ports for the repair, in every mode
#
# A net that case analysis holds is timed with no slew, so repair would leave
# the scan_en and scan_mode trees as they stand, while sign-off measures them.
# Slew keeps a margin, because the trees' leaves grew on routed wires.
set test_ports [get_ports {scan_en scan_mode}]
set multi_mode [info exists layout_modes]
if {$multi_mode} {
    set_scene shift_slow
    unset_case_analysis $test_ports
    set_scene func_slow
}
unset_case_analysis $test_ports
repair_design -slew_margin $repair_slew_margin

# Hold the test ports again
set_case_analysis 0 $test_ports
if {$multi_mode} {
    set_scene shift_slow
    set_case_analysis 1 $test_ports
    set_scene func_slow
}
