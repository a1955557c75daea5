# Constraints of both modes, one scene a mode and corner

set layout_modes {func shift}
foreach mode $layout_modes {
    read_sdc -mode $mode constraints/scd_$mode.sdc
}
foreach mode $layout_modes {
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
}
set_scene func_slow
