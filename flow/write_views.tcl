# Hand-off views of scd

source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

# Read one corner's libraries only
#
# With both corners loaded the fast view takes the slow clock-to-output,
# which would hide hold misses at the top level.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
set corner_libs [dict get [dict create slow $slow_libs typical [lmap lib $slow_libs { string map {_SS_ _TT_} $lib }] \
    fast $fast_libs] $corner]
foreach lib $corner_libs {
    read_liberty $lib
}
set_thread_count $flow_threads
read_db $build_dir/final/$design_top.odb

# Read the function constraints without the port drivers
#
# The model would otherwise count the driving cell of the clock port into
# every arc.
set sdc_copy $view_dir/${design_top}_func_nodrive.sdc
set source [open constraints/scd_func.sdc]
set target [open $sdc_copy w]
foreach line [split [read $source] "\n"] {
    if {![string match "set_driving_cell*" $line]} {
        puts $target $line
    }
}
close $source
close $target
set ::clock_tree_built 1
read_sdc $sdc_copy
read_spef $build_dir/final/$design_top.spef

# Write the timing model and, once, the abstract
write_timing_model -library_name ${design_top}_$corner $view_dir/${design_top}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design_top.lef
}
