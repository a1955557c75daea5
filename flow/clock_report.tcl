# Clock latency, skew and port-register spread

# Registers behind the data and register ports
set port_pattern {^(det_|ldpc_|reg_)}
set port_registers {}
set inputs [lsearch -all -inline -regexp [lmap port [all_inputs -no_clocks] { get_full_name $port }] $port_pattern]
set outputs [lsearch -all -inline -regexp [lmap port [all_outputs] { get_full_name $port }] $port_pattern]
foreach pin [concat [get_fanout -from [get_ports $inputs] -endpoints_only -flat] \
        [get_fanin -to [get_ports $outputs] -startpoints_only -flat]] {
    if {[get_cells -quiet -of_objects $pin] ne ""} {
        dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
}

# Spread of every clock's registers from their mean arrival
set report [open $reports/clock_spread.txt w]
foreach clock {clk_core clk_reg} {
    dict for {scene pins} [::clock_arrival::sinks $clock] {
        if {![string match func_* $scene]} {
            continue
        }
        set times [dict values $pins]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set worst 0.0
        set worst_name ""
        set count 0
        dict for {pin time} $pins {
            if {![dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
                continue
            }
            incr count
            if {abs($time - $mean) > $worst} {
                set worst [expr {abs($time - $mean)}]
                set worst_name [get_full_name $pin]
            }
        }
        set line [format "%s %s: %d registers, latency %.1f to %.1f ps, mean %.1f, spread %.1f ps; %d port registers, at most %.1f ps from the mean (%s)" \
            $clock $scene [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean \
            [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $count $worst $worst_name]
        puts $line
        puts $report $line
    }
}
close $report
report_clock_skew -clock clk_core -digits 1 > $reports/clock_skew.txt
report_clock_skew -clock clk_core -digits 1
