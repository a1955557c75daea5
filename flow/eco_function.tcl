# Functional ECO of scd_eco on the final scd

source flow/settings.tcl
source flow/read_corners.tcl
set base_final [expr {[info exists ::env(ECO_BASE)] ? $::env(ECO_BASE) : "build/flow/final"}]
read_db $base_final/$design_top.odb
set ::clock_tree_built 1
source flow/read_modes.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build_dir/reports
file mkdir $reports
set db [ord::get_db]
set block [ord::get_db_block]
source $build_dir/patch.tcl

# Time the base on extracted wires
extract_parasitics -ext_model_file $rc_rules -for_timing
report_worst_slack -max -digits 1 > $reports/eco_base_wns.txt
report_worst_slack -min -digits 1 > $reports/eco_base_hold.txt

# Note the pins of every signal net and the place of every cell
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set names [lmap pin [$net getITerms] { string cat [[$pin getInst] getName] / [[$pin getMTerm] getName] }]
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}
remove_fillers
set pins_before [net_pins]
set base_cells {}
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [$inst getLocation]
}

# Start the incremental route before the netlist changes
global_route -start_incremental

# Make the new nets and cells
proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}
foreach name $eco_nets {
    odb::dbNet_create $block $name
}
foreach item $eco_cells {
    lassign $item name master_name hint
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    odb::dbInst_create $block $master $name
}
foreach item $eco_connections {
    lassign $item inst_name pin net_name
    set pin_term [[$block findInst $inst_name] findITerm $pin]
    $pin_term connect [find_net $net_name]
}

# Make the new flops, each on its peer's clock leaf and ahead of it in its scan chain
#
# Their names keep the brackets escaped, as synthesis wrote the base's flops,
# so that the layout's DEF, netlist and parasitics name them alike.
foreach item $eco_flops {
    lassign $item name cell out_pin out_net data_net peer_name
    set peer [$block findInst $peer_name]
    if {$peer eq "NULL" || ![string match SDFH* [[$peer getMaster] getName]] || $out_pin ne "QN"} {
        error "eco: flop $name has no scan flop as peer ($peer_name)"
    }
    set flop [odb::dbInst_create $block [$peer getMaster] [string map {[ \\[ ] \\]} $name]]
    [$flop findITerm QN] connect [find_net $out_net]
    [$flop findITerm D] connect [find_net $data_net]
    [$flop findITerm CLK] connect [[$peer findITerm CLK] getNet]
    [$flop findITerm SE] connect [[$peer findITerm SE] getNet]
    set chain_net [[$peer findITerm SI] getNet]
    [$peer findITerm SI] disconnect
    [$flop findITerm SI] connect $chain_net
    [$peer findITerm SI] connect [find_net $out_net]
    puts "eco: flop $name on [[[$peer findITerm CLK] getNet] getName], scan ahead of $peer_name"
}

# Move the changed endpoints onto the new logic
foreach item $eco_rewire {
    lassign $item inst_name pin net_name
    set pin_term [[$block findInst $inst_name] findITerm $pin]
    $pin_term disconnect
    $pin_term connect [find_net $net_name]
}

# Remove the base logic that drives nothing now
proc drives_nothing {inst} {
    set outputs 0
    foreach pin [$inst getITerms] {
        if {[$pin getIoType] ne "OUTPUT" || [[$pin getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        incr outputs
        set net [$pin getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            return 0
        }
    }
    return [expr {$outputs > 0}]
}
set removed {}
set sweep 1
while {$sweep} {
    set sweep 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$master isSequential] || [string match ICG* [$master getName]]} {
            continue
        }
        if {[drives_nothing $inst]} {
            lappend removed [$inst getName]
            foreach pin [$inst getITerms] {
                $pin disconnect
            }
            odb::dbInst_destroy $inst
            set sweep 1
        }
    }
}
puts "eco: [llength $removed] base cells removed"
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# Place each new cell at the middle of the placed cells that it connects to
proc place_near_fanin {inst} {
    set xs {}
    set ys {}
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && [$neighbour getPlacementStatus] in {PLACED LOCKED FIRM}} {
                lassign [$neighbour getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    if {[llength $xs] == 0} {
        return 0
    }
    set sum_x 0
    set sum_y 0
    foreach x $xs y $ys {
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {round($sum_x / double([llength $xs]))}]
    set y [expr {round($sum_y / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return 1
}
set new_cells [concat [lmap item $eco_cells { lindex $item 0 }] [lmap item $eco_flops { lindex $item 0 }]]
set unplaced $new_cells
for {set round 0} {$round < 20 && [llength $unplaced] > 0} {incr round} {
    set still {}
    foreach name $unplaced {
        if {![place_near_fanin [$block findInst $name]]} {
            lappend still $name
        }
    }
    set unplaced $still
}
if {[llength $unplaced] > 0} {
    error "eco: no place found for $unplaced"
}

# Draw chains of new cells together, each again to the middle of its neighbours
for {set round 0} {$round < 4} {incr round} {
    foreach name $new_cells {
        place_near_fanin [$block findInst $name]
    }
}
global_connect

# Legalize with every base cell locked, so that only new cells move
proc lock_base {status} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::base_cells [$inst getName]] && [$inst getPlacementStatus] in {PLACED LOCKED}} {
            $inst setPlacementStatus $status
        }
    }
}
lock_base LOCKED
detailed_placement
check_placement

# Repair around the change before routing it
#
# The base keeps its extracted wires, so only nets that the repair touches are
# estimated. Hold is padded to sign-off's 10 ps at FF and 1 ps more, because
# the layout tool's extraction and sign-off's differ by about that much. Only
# ends that miss it are padded, which spares the base's ends.
set eco_hold_margin 11

# Find the core registers that register-port registers feed
#
# In shift mode both clocks run in step, so these captures are timed for hold.
# On eco_03 sign-off read 7.1 ps at FF in shift on the ECO's
# u_scheduler.held_payload[9], fed from u_regport.request_payload[9], where
# the layout tool had read it above the margin. Their repair adds 7 ps to the
# margin, as the speed grade's does at the SRAM inputs and the ports.
set core_registers {}
foreach register [all_registers -clock clk_core] {
    dict set core_registers [get_full_name $register] 1
}
set crossing_clock_pins {}
foreach end [get_fanout -from [all_registers -clock clk_reg -output_pins] -endpoints_only] {
    set cell [get_cells -of_objects $end]
    if {[dict exists $core_registers [get_full_name $cell]]} {
        lappend crossing_clock_pins {*}[get_pins -of_objects $cell -filter "is_clock==1"]
    }
}
set crossing_clock_pins [lsort -unique $crossing_clock_pins]
puts "eco: [llength $crossing_clock_pins] core registers fed from the register port padded 7 ps more"

proc repair_eco_hold {} {
    global layout_modes crossing_clock_pins eco_hold_margin hold_delay_cells
    foreach mode $layout_modes {
        set_scene ${mode}_slow
        set_clock_uncertainty -hold 15 $crossing_clock_pins
    }
    set_scene func_slow
    unset_dont_use [get_lib_cells $hold_delay_cells]
    set hold_repair_margin $eco_hold_margin
    source tools/repair_hold_missed.tcl
    set_dont_use [get_lib_cells $hold_delay_cells]
    foreach mode $layout_modes {
        set_scene ${mode}_slow
        unset_clock_uncertainty -hold $crossing_clock_pins
    }
    set_scene func_slow
}

repair_design
repair_timing -setup
repair_eco_hold
detailed_placement
check_placement
lock_base PLACED

# Drop the wires of every net whose pins changed since a note, and route them again
proc route_changes {pins_before drc_report} {
    set block [ord::get_db_block]
    set touched 0
    dict for {name pins} [net_pins] {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr touched
        }
    }
    puts "eco: $touched nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $drc_report -verbose 1
    return $touched
}
set touched [route_changes $pins_before $reports/eco_route_drc.rpt]

# Repair setup on extracted wires, and route each round again
#
# Hold is left to the repair before routing. In a trial this step's own hold
# repair padded some 1,600 base ends that the base's extraction puts above the
# margin, three times the ECO's allowance of cells.
lock_base LOCKED
repair_routed_timing -skip_hold -setup_margin 5 -extract_args [list -exact -ext_model_file $rc_rules] \
    -route_args [list -output_drc $reports/eco_drc.rpt -verbose 1]
lock_base PLACED

# Pad the ends that routing and the setup repair left under the hold margin
#
# Only ends that miss the margin on the extracted wires are padded, which in
# the base is one scan input.
extract_parasitics -ext_model_file $rc_rules -for_timing
report_worst_slack -min -digits 1
set pins_before_hold [net_pins]
global_route -start_incremental
repair_eco_hold
lock_base LOCKED
detailed_placement
check_placement
lock_base PLACED
incr touched [route_changes $pins_before_hold $reports/eco_hold_drc.rpt]

# Count what changed against the base
set added 0
set moved 0
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
        incr added
    } elseif {[dict get $base_cells $name] ne [$inst getLocation]} {
        incr moved
    }
}
set summary [open $reports/eco_summary.txt w]
puts $summary "cells_added $added"
puts $summary "cells_moved $moved"
puts $summary "cells_removed [llength $removed]"
puts $summary "nets_routed_again $touched"
set report [open $reports/eco_hold_drc.rpt]
puts $summary "router_violations [regexp -all -line {^violation type} [read $report]]"
close $report
source tools/wiring_faults.tcl
puts $summary "wiring_faults $wiring_faults"
close $summary

# Fill and save
filler_placement $fill_cells
global_connect
check_placement
set final_dir $build_dir/final
file mkdir $final_dir
write_db $final_dir/$design_top.odb
write_def $final_dir/$design_top.def
write_verilog $final_dir/$design_top.v

# Time every mode at both corners on extracted wires
extract_parasitics -ext_model_file $rc_rules -for_timing
foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_checks -scenes $scene -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/eco_${scene}_setup.txt
    report_checks -scenes $scene -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/eco_${scene}_hold.txt
}
report_worst_slack -max -digits 1 > $reports/eco_wns.txt
report_worst_slack -min -digits 1 > $reports/eco_hold.txt
report_tns -digits 1 > $reports/eco_tns.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_limits.txt
source flow/clock_report.tcl
report_design_area
extract_parasitics -ext_model_file $rc_rules
write_spef $final_dir/$design_top.spef
