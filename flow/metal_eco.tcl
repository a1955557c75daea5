# Metal-only ECO on a routed database

source flow/settings.tcl
source flow/read_corners.tcl
read_db $::env(M1_BASE)/$design_top.odb
set ::clock_tree_built 1
source flow/read_modes.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build_dir/reports
file mkdir $reports
set block [ord::get_db_block]
source $::env(M1_PATCH)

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
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $places
}
set pins_before [net_pins]
set places_before [cell_places]

# Find the endpoints of the changed paths
proc sta_pin {inst_name pin} {
    return [get_pins [string map {[ \\[ ] \\] * \\* $ \\$} $inst_name]/$pin]
}
set endpoints {}
foreach item $m1_endpoints {
    lassign $item inst_name pin
    if {$pin eq ""} {
        lappend endpoints [get_ports [string map {[ \\[ ] \\]} $inst_name]]
    } else {
        lappend endpoints [sta_pin $inst_name $pin]
    }
}
puts "m1: [llength $endpoints] endpoints of changed paths"

# Time the changed paths as they stand
proc report_changed {tag} {
    global reports endpoints
    report_checks -scenes func_slow -path_delay max -to $endpoints -group_path_count 400 -endpoint_path_count 1 \
        -format end -digits 1 > $reports/${tag}_setup.txt
    report_checks -scenes func_slow -path_delay max -to $endpoints -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $reports/${tag}_setup.txt
    foreach mode {func shift} {
        report_checks -scenes ${mode}_fast -path_delay min -to $endpoints -group_path_count 400 -endpoint_path_count 1 \
            -format end -digits 1 > $reports/${tag}_hold_$mode.txt
        report_checks -scenes ${mode}_fast -path_delay min -to $endpoints -group_path_count 10 \
            -format full_clock_expanded -digits 1 >> $reports/${tag}_hold_$mode.txt
    }
}
proc worst_changed {scene delay} {
    global endpoints
    set worst {}
    foreach path [find_timing_paths -scenes $scene -path_delay $delay -to $endpoints \
                      -group_path_count 1000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
extract_parasitics -ext_model_file $rc_rules -for_timing
report_changed m1_before
set slack_before [dict create]
foreach {scene delay} {func_slow max func_fast min shift_fast min} {
    dict set slack_before $scene [worst_changed $scene $delay]
}

# Lock every cell, since a metal-only change moves none
set status_before {}
foreach inst [$block getInsts] {
    dict set status_before [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# Connect the spares inside an incremental global route
#
# Only spare cells and the loads named in the patch change pins. A spare's
# unused inputs stay on its tie net.
global_route -start_incremental
foreach name $m1_nets {
    odb::dbNet_create $block $name
}
proc move_pin {inst_name pin net_name} {
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "m1: no cell $inst_name"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "m1: no net $net_name"
    }
    set term [$inst findITerm $pin]
    set old [$term getNet]

    # Lift dont_touch for the move and set it again after, because placement
    # gives it to the spare cells and their tie nets
    set held {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$old ne "NULL"} {
        $term disconnect
    }
    $term connect $net
    foreach object $held {
        $object setDoNotTouch 1
    }
}
foreach item $m1_spare_pins {
    lassign $item inst_name pin net_name
    if {![string match spare_* $inst_name]} {
        error "m1: $inst_name is no spare cell"
    }
    move_pin $inst_name $pin $net_name
}
foreach item $m1_rewire {
    lassign $item inst_name pin net_name
    set term [[$block findInst $inst_name] findITerm $pin]
    if {![$term isInputSignal]} {
        error "m1: $inst_name/$pin is no input"
    }
    move_pin $inst_name $pin $net_name
}

# Drop the wires of every net whose pins changed, and route them again
set touched {}
dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend touched $name
    }
}
foreach name $touched {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "m1: [llength $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $reports/m1_route_drc.rpt -verbose 1
foreach inst [$block getInsts] {
    $inst setPlacementStatus [dict get $status_before [$inst getName]]
}

# Count what changed against the start
set places_after [cell_places]
set added 0
set moved 0
set removed 0
dict for {name place} $places_after {
    if {![dict exists $places_before $name]} {
        incr added
    } elseif {[dict get $places_before $name] ne $place} {
        incr moved
    }
}
dict for {name place} $places_before {
    if {![dict exists $places_after $name]} {
        incr removed
    }
}
set report [open $reports/m1_route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report

# Time the changed paths on extracted wires
extract_parasitics -ext_model_file $rc_rules -for_timing
report_changed m1
set slack_after [dict create]
foreach {scene delay} {func_slow max func_fast min shift_fast min} {
    dict set slack_after $scene [worst_changed $scene $delay]
}
set summary [open $reports/m1_summary.txt w]
puts $summary "cells_added $added"
puts $summary "cells_moved $moved"
puts $summary "cells_removed $removed"
puts $summary "nets_routed_again [llength $touched]"
puts $summary "router_violations $violations"
source tools/wiring_faults.tcl
puts $summary "wiring_faults $wiring_faults"
foreach scene {func_slow func_fast shift_fast} {
    puts $summary [format "changed_paths_%s_ps %.1f %.1f" $scene [dict get $slack_before $scene] [dict get $slack_after $scene]]
}
close $summary
set summary_file [open $reports/m1_touched_nets.txt w]
puts $summary_file [join $touched \n]
close $summary_file

# Refuse a layout that moved a cell or misses the budget
#
# Hold is held to sign-off's 10 ps at FF. A miss is mended in the mapping,
# never by a new cell.
set faults {}
set summary_extra [open $reports/m1_summary.txt a]
if {$added + $moved + $removed > 0} {
    lappend faults "$added cells added, $moved moved, $removed removed"
}
if {$violations > 0} {
    lappend faults "$violations router violations"
}
if {[dict get $slack_after func_slow] < 0} {
    lappend faults "setup of the changed paths at [dict get $slack_after func_slow] ps"
}
foreach scene {func_fast shift_fast} {
    if {[dict get $slack_after $scene] < 10} {
        lappend faults "hold of the changed paths in $scene at [dict get $slack_after $scene] ps"
    }
}
# Refuse a slew or load limit missed anywhere, and a path of the whole design
# that misses setup or 10 ps of hold, since an existing driver may have taken
# new loads
report_check_types -max_slew -max_capacitance -violators > $reports/m1_limits.txt
set report [open $reports/m1_limits.txt]
set limit_misses [regexp -all -line {VIOLATED} [read $report]]
close $report
if {$limit_misses > 0} {
    lappend faults "$limit_misses slew or load limits missed"
}
foreach {scene delay floor} {func_slow max 0 func_fast min 10 shift_fast min 10} {
    set paths [find_timing_paths -scenes $scene -path_delay $delay -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    set worst [get_property [lindex $paths 0] slack]
    puts $summary_extra "design_${scene}_ps [format %.1f $worst]"
    if {$worst < $floor} {
        lappend faults "the design's worst slack in $scene at [format %.1f $worst] ps"
    }
}
close $summary_extra
if {[llength $faults] > 0} {
    write_db $build_dir/m1_rejected.odb
    error "m1: [join $faults {, }]"
}

# Save, with the fill as it stands
set final_dir $build_dir/final
file mkdir $final_dir
write_db $final_dir/$design_top.odb
write_def $final_dir/$design_top.def
write_verilog $final_dir/$design_top.v

# Time every mode at both corners
foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_checks -scenes $scene -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/m1_${scene}_setup.txt
    report_checks -scenes $scene -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/m1_${scene}_hold.txt
}
report_worst_slack -max -digits 1 > $reports/m1_wns.txt
report_worst_slack -min -digits 1 > $reports/m1_hold.txt
report_tns -digits 1 > $reports/m1_tns.txt
source flow/clock_report.tcl
report_design_area
extract_parasitics -ext_model_file $rc_rules
write_spef $final_dir/$design_top.spef
