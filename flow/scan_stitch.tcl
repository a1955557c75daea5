# Scan chains by location

set block [ord::get_db_block]
set db [ord::get_db]

# Find the clock port behind a pin, through clock gates and buffers
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set cell [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $cell]} {
            set net [[[$driver getInst] findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
            set net [[[$driver getInst] findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

# Output net of a flop, made if the output is open
proc output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_qn"]
        $pin connect $net
    }
    return $net
}

# Feed a flop's scan input
#
# A flop without SI gets an AO22 in front of D that takes the chain while
# scan_en is high. Its other leg needs scan_en inverted, made once.
proc scan_input {inst net} {
    global scan_mux_cell scan_inverter_cell
    set pin [$inst findITerm SI]
    if {$pin ne "NULL"} {
        $pin connect $net
        return
    }
    set block [ord::get_db_block]
    set db [ord::get_db]
    lassign [centre $inst] x y
    set enable [[$block findBTerm scan_en] getNet]
    set shift_off [$block findNet scan_en_inverted]
    if {$shift_off eq "NULL"} {
        set inverter [odb::dbInst_create $block [$db findMaster $scan_inverter_cell] scan_en_inverter]
        set shift_off [odb::dbNet_create $block scan_en_inverted]
        [$inverter findITerm A] connect $enable
        [$inverter findITerm Y] connect $shift_off
        $inverter setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
        $inverter setPlacementStatus PLACED
    }
    set base [lindex [split [$inst getName] \$] 0]
    set data [$inst findITerm D]
    set functional [$data getNet]
    set mux [odb::dbInst_create $block [$db findMaster $scan_mux_cell] "${base}_scan_mux"]
    [$mux findITerm A1] connect $functional
    [$mux findITerm A2] connect $shift_off
    [$mux findITerm B1] connect $net
    [$mux findITerm B2] connect $enable
    $data disconnect
    set muxed [odb::dbNet_create $block "${base}_scan_d"]
    [$mux findITerm Y] connect $muxed
    $data connect $muxed
    $mux setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    $mux setPlacementStatus PLACED
}

# Second stage of a synchronizer, by the base name of its first stage
proc second_stage {base} {
    global synchronizer_stages
    set leaf [lindex [split $base .] end]
    if {![regexp {^(\w+)(.*)$} $leaf -> register rest] || ![dict exists $synchronizer_stages $register]} {
        return ""
    }
    string cat [string range $base 0 end-[string length $leaf]] [dict get $synchronizer_stages $register] $rest
}

# Gather the scan flops by domain
#
# A synchronizer's first stage is chained straight into its own second stage,
# so that no chain ends on it and its output feeds only the synchronizer. The
# reset synchronizers' flops have an asynchronous clear and no scan twin, and
# join the chains through a logic mux.
set flops {core {} reg {}}
set by_base {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFFASRHQN)} [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    switch $port {
        clk_core { dict lappend flops core $inst }
        clk_reg  { dict lappend flops reg $inst }
        default  { error "scan: [$inst getName] has no clock port ($port)" }
    }
    dict set by_base [lindex [split [$inst getName] \$] 0] $inst
}
set units {core {} reg {}}
set followers {}
foreach domain {core reg} {
    foreach inst [dict get $flops $domain] {
        set partner [second_stage [lindex [split [$inst getName] \$] 0]]
        if {$partner ne ""} {
            if {![dict exists $by_base $partner]} {
                error "scan: no second stage for [$inst getName]"
            }
            set second [dict get $by_base $partner]
            dict set followers [$second getName] 1
            dict lappend units $domain [list $inst $second]
        }
    }
    foreach inst [dict get $flops $domain] {
        if {[second_stage [lindex [split [$inst getName] \$] 0]] eq "" && ![dict exists $followers [$inst getName]]} {
            dict lappend units $domain [list $inst]
        }
    }
}
set core_count [llength [dict get $flops core]]
set reg_count [llength [dict get $flops reg]]
set total [expr {$core_count + $reg_count}]
puts "scan: $core_count core flops, $reg_count register-port flops"

# Share the flops out
set sizes {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend sizes [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
}
set mixed_core [expr {[lindex $sizes $scan_mixed_chain] - $reg_count}]
if {$mixed_core < 0} {
    error "scan: $reg_count register-port flops exceed one chain"
}
lset sizes $scan_mixed_chain $mixed_core

# Cut the core into bands by height, one a chain
proc by_y {a b} {
    expr {[lindex [centre [lindex $a 0]] 1] < [lindex [centre [lindex $b 0]] 1] ? -1 : 1}
}
proc by_x {a b} {
    expr {[lindex [centre [lindex $a 0]] 0] < [lindex [centre [lindex $b 0]] 0] ? -1 : 1}
}
set core_units [lsort -command by_y [dict get $units core]]
set chains {}
set cursor 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set band {}
    set filled 0
    while {$cursor < [llength $core_units] && ($filled < [lindex $sizes $chain] || $chain == $scan_chains - 1)} {
        set unit [lindex $core_units $cursor]
        lappend band $unit
        incr filled [llength $unit]
        incr cursor
    }

    # Run east along the lower half of the band and back west along the upper
    set half [expr {[llength $band] / 2}]
    set outward [lsort -command by_x [lrange $band 0 [expr {$half - 1}]]]
    set inward [lreverse [lsort -command by_x [lrange $band $half end]]]
    set order {}
    foreach unit [concat $outward $inward] {
        lappend order {*}$unit
    }
    lappend chains $order
}

# Link each chain
set scan_enable [[$block findBTerm scan_en] getNet]
set report [open $build_dir/reports/scan_chains.txt w]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [lindex $chains $chain]
    set input [$block findBTerm "scan_in\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $net
    }
    foreach inst $order {
        scan_input $inst $net
        set net [output_net $inst]
    }

    # Cross into the register domain through a lock-up latch on the core clock
    if {$chain == $scan_mixed_chain && $reg_count > 0} {
        set last [lindex $order end]
        set latch [odb::dbInst_create $block [$db findMaster $scan_lockup_cell] scan_lockup_latch]
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
        lassign [centre $last] x y
        $latch setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
        $latch setPlacementStatus PLACED
        set net [odb::dbNet_create $block scan_lockup_q]
        [$latch findITerm Q] connect $net
        set reg_order {}
        foreach unit [lsort -command by_x [dict get $units reg]] {
            lappend reg_order {*}$unit
        }
        foreach inst $reg_order {
            scan_input $inst $net
            set net [output_net $inst]
        }
        lappend order {*}$reg_order
    }

    # Hold the chain's output low in function mode
    set gate [odb::dbInst_create $block [$db findMaster $scan_gate_cell] scan_out_gate_$chain]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [[$block findBTerm scan_mode] getNet]
    lassign [centre [lindex $order end]] x y
    $gate setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    $gate setPlacementStatus PLACED
    set net [odb::dbNet_create $block scan_out_gated_$chain]
    [$gate findITerm Y] connect $net

    set output [$block findBTerm "scan_out\[$chain\]"]
    set old [$output getNet]
    if {$old ne "NULL"} {
        $output disconnect
    }
    $output connect $net
    lappend lengths [llength $order]
    puts $report "chain $chain length [llength $order]"
    foreach inst $order {
        puts $report "  [$inst getName]"
    }
}
close $report

# Drop tie cells that only drove the scan outputs
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set loads 0
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [$pin isOutputSignal]} {
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
    }
    if {$loads == 0} {
        odb::dbInst_destroy $inst
    }
}

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
set spread [expr {($longest - $shortest) / $mean}]
puts [format "scan: %d chains, %d to %d flops, spread %.1f%%" $scan_chains $shortest $longest [expr {100 * $spread}]]
if {$spread > $scan_balance_limit} {
    error "scan: chains are out of balance"
}
