source [file join [file dirname [info script]] backend_setup.tcl]
source [file join [file dirname [info script]] shift_sdc.tcl]
source [file join [file dirname [info script]] eco_route.tcl]

# the area recovery and the hold eco route the design again after the clock eco chose its strings. the cells
# between the scan clock ports and the group muxes carry the scan clocks only, and are chosen again here on the
# extraction of the final wires (specification, section Clocks and modes)
read_corners {ss ff}
read_physical_views
read_db $::env(TRIM_DB)
set block [ord::get_db_block]
foreach corner {ss ff} {
    read_spef -corner $corner $::env(TRIM_SPEF)
}
set ::clock_tree_built 1
read_shift_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
suppress_message STA 1010
source [file join [file dirname [info script]] shift_groups.tcl]
set step $::env(TRIM_STEP)
set report shift_trim.txt
if {$step eq "choose"} {
    begin_report $report
}

set edges [group_edges]
proc all_bands {} {
    set bands {}
    foreach group {0 1 2 3} {
        dict set bands $group [group_band $group]
    }
    return $bands
}
proc limit_violations {} {
    return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# worst hold and setup slack in ps over the endpoints of one slack session's file (flow/eco_slack.tcl)
proc worst_slacks {path} {
    set hold inf
    set setup inf
    set file [open $path]
    set count 0
    while {[gets $file line] >= 0} {
        if {[lindex $line 0] ne "endpoint"} {
            continue
        }
        if {[llength $line] != 4} {
            error "$path: unread line '$line'"
        }
        lassign $line kind name endpoint_hold endpoint_setup
        foreach side {hold setup} value [list $endpoint_hold $endpoint_setup] {
            if {$value ne "inf" && ([set $side] eq "inf" || $value < [set $side])} {
                set $side $value
            }
        }
        incr count
    }
    close $file
    if {$count == 0} {
        error "$path holds no endpoint"
    }
    return [list $hold $setup]
}

# the trimmed design is kept only where the route gained room and lost no timing
# every mode and corner must keep its worst hold and setup slack, or stay at or above zero where it was already
# there, and the slew and capacitance limit violations at ss and ff may not grow
if {$step eq "report"} {
    set bands [all_bands]
    set figures [group_figures $bands $edges]
    foreach line [format_figures $bands $edges $figures] {
        backend_report $report "after the route, $line"
    }
    set room [dict get $figures room]
    backend_report $report [format "after the route, room of the worst gap, span or spread %.1f ps" $room]
    set file [open $flow_dir/reports/shift_trim_before.txt]
    lassign [read $file] room_before slews_before capacitances_before
    close $file
    lassign [limit_violations] slews capacitances
    backend_report $report "slew and capacitance limit violations at ss and ff: $slews_before and $capacitances_before before, $slews and $capacitances after"
    set faults {}
    if {$room <= $room_before} {
        lappend faults [format "room %.1f ps after the route against %.1f ps before" $room $room_before]
    }
    if {$slews > $slews_before || $capacitances > $capacitances_before} {
        lappend faults "new slew or capacitance limit violations"
    }
    set before $::env(TRIM_SLACKS_BEFORE)
    set after $::env(TRIM_SLACKS_AFTER)
    if {[llength $before] != [llength $after] || [llength $before] == 0} {
        error "the slack sessions before and after the trim do not pair up"
    }
    foreach path_before $before path_after $after {
        set label [string map {.txt ""} [file tail $path_after]]
        foreach side {hold setup} old [worst_slacks $path_before] new [worst_slacks $path_after] {
            if {$old eq "inf" && $new eq "inf"} {
                continue
            }
            if {$new eq "inf" || $old eq "inf"} {
                error "$label: $side slack inf on one side of the trim only"
            }
            backend_report $report [format "%s %s: worst %.2f ps before, %.2f ps after" $label $side $old $new]
            if {$new < min(0.0, $old)} {
                lappend faults [format "%s %s slack %.2f ps after the trim, %.2f ps before" $label $side $new $old]
            }
        }
    }
    set decision keep
    if {[llength $faults] > 0} {
        set decision revert
        foreach fault $faults {
            backend_report $report "not kept: $fault"
        }
        backend_report $report "the hold eco's database stands unchanged"
    } else {
        backend_report $report "the trimmed database is kept"
    }
    set file [open $flow_dir/reports/shift_trim_decision.txt w]
    puts $file $decision
    close $file
    exit
}

# the cells between each scan clock port and its muxes
# the string of each group from 0 to 2 is the chain of scan_delay_* buffers from its port to its mux's scan
# input. group 3's port buffer drives the scan inputs of both its muxes
proc scan_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no net"
    }
    return [net_driver $net]
}
set cells_of {}
foreach tree {cam_low cam_high front back} group {0 1 2 3} {
    set cells {}
    lassign [scan_driver [[$block findInst u_clock_mux_$tree.u_clock_select] findITerm B1]] driver pin
    while {$driver ne "port"} {
        if {$driver eq "" || ![string match [expr {$group == 3 ? "scan_clk3_port_buffer*" : "scan_delay_*"}] [$driver getName]]} {
            error "the scan input of the $tree mux is driven by [expr {$driver eq "" ? "nothing" : [$driver getName]}]"
        }
        set cells [linsert $cells 0 $driver]
        lassign [scan_driver [$driver findITerm A]] driver pin
    }
    if {$pin ne "scan_clk$group"} {
        error "the scan input of the $tree mux comes from port $pin"
    }
    dict set cells_of $group $cells
}
if {[llength [dict get $cells_of 3]] != 1 || [lindex [scan_driver [[$block findInst u_clock_mux_fabric.u_clock_select] findITerm B1]] 0] ne [lindex [dict get $cells_of 3] 0]} {
    error "the back and fabric muxes do not share one scan_clk3 port buffer"
}
set string_cells $::env(FLOW_TRIM_STRING_CELLS)
set port_cells $::env(FLOW_TRIM_PORT_CELLS)
foreach master [concat $string_cells $port_cells] {
    if {[[ord::get_db] findMaster $master] eq "NULL"} {
        error "no cell $master"
    }
}
# each choice is one timing update, about 7 s on 8 threads
foreach group {0 1 2 3} {
    set count [expr {[llength [expr {$group == 3 ? $port_cells : $string_cells}]] ** [llength [dict get $cells_of $group]]}]
    if {$count > 64} {
        error "group $group has $count choices of masters for its [llength [dict get $cells_of $group]] cells, over 64"
    }
}

# every choice of masters for each group's cells, as lists of masters in the order of the knobs
proc choices {count masters} {
    if {$count == 0} {
        return [list {}]
    }
    set result {}
    foreach rest [choices [expr {$count - 1}] $masters] {
        foreach master $masters {
            lappend result [concat $rest [list $master]]
        }
    }
    return $result
}
proc set_masters {cells masters} {
    foreach cell $cells master $masters {
        if {[[$cell getMaster] getName] ne $master} {
            replace_cell [$cell getName] $master
        }
    }
}

set base_bands [all_bands]
set base_figures [group_figures $base_bands $edges]
foreach line [format_figures $base_bands $edges $base_figures] {
    backend_report $report "on the hold eco's wires, $line"
}
backend_report $report [format "on the hold eco's wires, room of the worst gap, span or spread %.1f ps" [dict get $base_figures room]]
set file [open $flow_dir/reports/shift_trim_before.txt w]
puts $file [list [dict get $base_figures room] {*}[limit_violations]]
close $file

# each group alone: its band for every choice of its cells' masters, the others as they are
set options {}
foreach group {0 1 2 3} {
    set cells [dict get $cells_of $group]
    set current [lmap cell $cells {[$cell getMaster] getName}]
    dict set options $group [list [list $current [dict get $base_bands $group]]]
    if {[llength $cells] == 0} {
        backend_report $report "group $group: no cell between its scan clock port and its mux"
        continue
    }
    backend_report $report "group $group: [join [lmap cell $cells {$cell getName}] {, }] ([join $current {, }])"
    foreach masters [choices [llength $cells] [expr {$group == 3 ? $port_cells : $string_cells}]] {
        if {$masters eq $current} {
            continue
        }
        set_masters $cells $masters
        set band [group_band $group]
        dict lappend options $group [list $masters $band]
        backend_report $report [format "group %d %s: %.1f-%.1f ps at ss, %.1f-%.1f ps at ff" $group [join $masters " "] \
            {*}[dict get $band ss] {*}[dict get $band ff]]
    }
    set_masters $cells $current
}

# the room of the worst gap, span or spread at ss and ff when the route may move each group's band by up to
# allowance ps after the choice: a gap, the span and the spread between two groups lose twice the allowance, and
# a group's own window loses nothing, since the trim's nets lie ahead of the group's tree and move the whole band
proc chosen_room {bands edges allowance} {
    set room 1e9
    foreach scene {ss ff} {
        foreach group {0 1 2 3} {
            lassign [dict get $bands $group $scene] low($group) high($group)
        }
        foreach group {0 1 2} {
            set next [expr {$group + 1}]
            set gap [expr {$low($next) + [dict get $edges $next] - $high($group) - [dict get $edges $group]}]
            set room [expr {min($room, $gap - 2.0 * $allowance - 200.0)}]
        }
        set span [expr {$high(3) + [dict get $edges 3] - $low(0) - [dict get $edges 0]}]
        set room [expr {min($room, 900.0 - $span - 2.0 * $allowance)}]
        foreach late {0 1 2 3} {
            foreach early {0 1 2 3} {
                set spread [expr {$high($late) - $low($early) + ($late == $early ? 0.0 : 2.0 * $allowance)}]
                set room [expr {min($room, 75.0 - $spread)}]
            }
        }
    }
    return $room
}
set allowance $::env(FLOW_TRIM_ROUTE_ALLOWANCE_PS)

# the best combination, on the exact band of each group: the most room of the worst gap, span or spread at ss
# and ff with the route's allowance, and within 0.05 ps of the same room on the same side of zero, the fewest
# changed cells
set best ""
set best_room -1e9
set best_changes 0
foreach option0 [dict get $options 0] {
    foreach option1 [dict get $options 1] {
        foreach option2 [dict get $options 2] {
            foreach option3 [dict get $options 3] {
                set bands {}
                set changes 0
                foreach group {0 1 2 3} option [list $option0 $option1 $option2 $option3] {
                    dict set bands $group [lindex $option 1]
                    set current [lindex [dict get $options $group] 0 0]
                    foreach master [lindex $option 0] old $current {
                        incr changes [expr {$master ne $old}]
                    }
                }
                set room [chosen_room $bands $edges $allowance]
                set close [expr {abs($room - $best_room) <= 0.05 && ($room >= 0.0) == ($best_room >= 0.0)}]
                if {(!$close && $room > $best_room) || ($close && $changes < $best_changes)} {
                    set best [list $option0 $option1 $option2 $option3]
                    set best_room $room
                    set best_changes $changes
                }
            }
        }
    }
}
set bands {}
foreach group {0 1 2 3} option $best {
    dict set bands $group [lindex $option 1]
}
set figures [group_figures $bands $edges]
foreach line [format_figures $bands $edges $figures] {
    backend_report $report "predicted, $line"
}
backend_report $report [format "predicted room of the worst gap, span or spread %.1f ps, %d cells changed" \
    [dict get $figures room] $best_changes]
backend_report $report [format "predicted room with %.1f ps of route allowance for each group %.1f ps" $allowance \
    $best_room]
if {$best_changes == 0} {
    backend_report $report "no cell changed, the hold eco's database stands unchanged"
    exit 4
}

# the changed cells in place, legalized alone, and their nets routed again
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
set nets {}
set changed {}
foreach group {0 1 2 3} option $best {
    foreach cell [dict get $cells_of $group] master [lindex $option 0] {
        set old [[$cell getMaster] getName]
        if {$old eq $master} {
            continue
        }
        replace_cell [$cell getName] $master
        backend_report $report "group $group: [$cell getName] $old -> $master"
        dict set changed [$cell getName] 1
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets $net
            }
        }
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# the route
# the wires that end on an m2 pin shape at a tile edge are routed again with the changed nets (eco_route.tcl).
# a route that stops or leaves a violation exits with 3, and the hold eco's database then stands unchanged:
# a route of the whole design would move func and capture slacks that no later stage mends
dict for {name found} [tile_edge_nets $block $nets] {
    lassign $found net x y
    lappend nets $net
    backend_report $report [format "wire of %s ends on a pin's m2 shape at the tile edge x %.3f um, routed again" \
        $name [ord::dbu_to_microns $x]]
}
set nets [lsort -unique $nets]
backend_report $report "[llength $nets] nets routed again: [join [lmap net $nets {$net getName}] {, }]"
foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -allow_congestion
file delete -force $flow_dir/reports/shift_trim_violations.rpt
if {[catch {detailed_route -output_drc $flow_dir/reports/shift_trim_violations.rpt -droute_end_iter 64 -or_seed 1 \
        -verbose 1} message]} {
    backend_report $report "not kept: the route stopped ($message)"
    exit 3
}
set antennas [check_antennas -report_file $flow_dir/reports/shift_trim_antennas.txt]
set violations 0
if {[file exists $flow_dir/reports/shift_trim_violations.rpt]} {
    set file [open $flow_dir/reports/shift_trim_violations.rpt]
    set violations [regexp -all -line {^violation type} [read $file]]
    close $file
}
backend_report $report "router violations $violations, antenna violations $antennas"
if {$violations > 0 || $antennas > 0} {
    backend_report $report "not kept: the route left violations"
    exit 3
}
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
write_db $::env(TRIM_OUT_DB)
