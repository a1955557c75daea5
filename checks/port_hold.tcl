# Hold at FF from each input class and to the outputs, mode func

source flow/settings.tcl
set_thread_count 4
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $fast_libs {
    read_liberty $lib
}
if {[string match *.def $::env(PORT_DB)]} {
    read_def $::env(PORT_DB)
} else {
    read_db $::env(PORT_DB)
}
read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(PORT_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
puts "port hold: $::env(PORT_DB), fast corner, func"

proc worst_hold {label args} {
    set paths [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack {*}$args]
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set start [get_full_name [get_property $path startpoint]]
            set end [get_full_name [get_property $path endpoint]]
        }
    }
    if {$worst eq ""} {
        puts [format "%-20s no path" $label]
    } else {
        puts [format "%-20s %7.1f ps  %s -> %s" $label $worst $start $end]
    }
}

worst_hold register_inputs -from [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
worst_hold detector_inputs -from [get_ports {det_llr[*] det_valid[*] det_start[*]}]
worst_hold ldpc_inputs -from [get_ports {ldpc_apri[*] ldpc_valid[*] ldpc_start[*]}]
worst_hold scan_inputs -from [get_ports {scan_in[*]}]
worst_hold outputs -to [all_outputs]
worst_hold registers -from [all_registers] -to [all_registers]
worst_hold all
