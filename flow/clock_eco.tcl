source [file join [file dirname [info script]] backend_setup.tcl]
source [file join [file dirname [info script]] shift_sdc.tcl]

read_corners {ss tt ff}
read_physical_views
# each step reads the database and the extraction of the step before. an extraction in the session that routes
# rewrites the wires it reads: the detailed route of run clock-3 started from 1.6 million violations
set step $::env(CLOCK_STEP)
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
foreach corner {ss tt ff} {
    read_spef -corner $corner $::env(CLOCK_SPEF)
}
set ::clock_tree_built 1
read_shift_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
suppress_message STA 1010
set_dont_use [get_lib_cells $::env(FLOW_DONT_USE)]
if {$step eq "detours"} {
    begin_report clock_eco.txt
}

set late_ps $::env(FLOW_CLOCK_LATE_PS)
set detour $::env(FLOW_CLOCK_DETOUR)
set slew_limit $::env(FLOW_CLOCK_TRIM_SLEW_PS)

# trees
# every clock cell below the five group muxes, with the registers below it and the cell that drives it
set mux_group {cam_low 0 cam_high 1 front 2 back 3 fabric 3}
proc walk {net} {
    global below_of parent_of
    set registers {}
    set driver [[$net getFirstOutput] getInst]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set name [$inst getName]
        if {[regexp {^(BUF|HB)} $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
            set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
            if {[$output getNet] eq "NULL"} {
                continue
            }
            dict set parent_of $name [$driver getName]
            set below [walk [$output getNet]]
            dict set below_of $name $below
            lappend registers {*}$below
        } elseif {[regexp {^(DFF|SDF)} $master]} {
            dict set parent_of $name [$driver getName]
            lappend registers $name
        }
    }
    return $registers
}
proc build_trees {} {
    global below_of parent_of group_of_reg mux_group
    set block [ord::get_db_block]
    set below_of {}
    set parent_of {}
    set group_of_reg {}
    dict for {tree group} $mux_group {
        set mux [$block findInst u_clock_mux_$tree.u_clock_select]
        set registers [walk [[$mux findITerm Y] getNet]]
        dict set below_of [$mux getName] $registers
        foreach register $registers {
            dict set group_of_reg $register $group
        }
    }
}

proc path_of {name} {
    global parent_of
    set path {}
    while {[dict exists $parent_of $name]} {
        set name [dict get $parent_of $name]
        lappend path $name
    }
    return $path
}

# shift arrivals relative to each group's tester edge, early and late, in ps
proc arrival_of {register} {
    set vertex [lindex [[get_pins [string map {\\ ""} $register]/CLK] vertices] 0]
    set result {}
    foreach side {min max} {
        dict for {key time} [::clock_arrival::edges $vertex rise $side] {
            lassign $key clock scene edge
            if {$edge eq "rise" && [string match scan_clk* $clock]} {
                dict set result $scene $side [expr {$time * 1e12}]
            }
        }
    }
    if {![dict exists $result ss max] || ![dict exists $result ff min]} {
        error "no scan clock reaches $register"
    }
    return $result
}
proc all_arrivals {} {
    global group_of_reg arrivals
    sta::worst_slack_cmd max
    set arrivals {}
    dict for {register group} $group_of_reg {
        dict set arrivals $register [arrival_of $register]
    }
}
proc shift_registers {registers delta} {
    global arrivals
    foreach register $registers {
        foreach scene {ss ff} {
            foreach side {min max} {
                dict set arrivals $register $scene $side \
                    [expr {[dict get $arrivals $register $scene $side] + [dict get $delta $scene $side]}]
            }
        }
    }
}

# gaps and span as the shift-arrival check takes them, and the windows
set edges {}
foreach group {0 1 2 3} {
    dict set edges $group [expr {[[sta::find_clock scan_clk$group] time rise] * 1e12}]
}
proc figures {} {
    global arrivals group_of_reg edges
    set result {}
    foreach scene {ss ff} {
        foreach group {0 1 2 3} {
            set low($group) 1e9
            set high($group) -1e9
        }
        dict for {register times} $arrivals {
            set group [dict get $group_of_reg $register]
            set low($group) [expr {min($low($group), [dict get $times $scene min] + [dict get $edges $group])}]
            set high($group) [expr {max($high($group), [dict get $times $scene max] + [dict get $edges $group])}]
        }
        foreach group {0 1 2} {
            set next [expr {$group + 1}]
            dict set result $scene gap$group [expr {$low($next) - $high($group)}]
        }
        dict set result $scene span [expr {$high(3) - $low(0)}]
        foreach group {0 1 2 3} {
            dict set result $scene window$group [expr {$high($group) - $low($group)}]
            dict set result $scene low$group [expr {$low($group) - [dict get $edges $group]}]
            dict set result $scene high$group [expr {$high($group) - [dict get $edges $group]}]
        }
    }
    return $result
}
proc report_figures {label} {
    set figures [figures]
    foreach scene {ss ff} {
        set text [format "%s at %s: gaps" $label $scene]
        foreach key {gap0 gap1 gap2} {
            append text [format " %.1f" [dict get $figures $scene $key]]
        }
        append text [format ", span %.1f, windows" [dict get $figures $scene span]]
        foreach group {0 1 2 3} {
            append text [format " %.1f" [dict get $figures $scene window$group]]
        }
        append text " ps"
        backend_report clock_eco.txt $text
    }
    return $figures
}

proc group_means {} {
    global arrivals group_of_reg
    set means {}
    foreach scene {ss ff} {
        foreach group {0 1 2 3} {
            set sum($group) 0.0
            set count($group) 0
        }
        dict for {register times} $arrivals {
            set group [dict get $group_of_reg $register]
            set sum($group) [expr {$sum($group) + ([dict get $times $scene min] + [dict get $times $scene max]) / 2.0}]
            incr count($group)
        }
        foreach group {0 1 2 3} {
            dict set means $group $scene [expr {$sum($group) / $count($group)}]
        }
    }
    return $means
}

proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set length 0
    set last ""
    set last_layer ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set last ""
        }
        if {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [$decoder getPoint]
            set layer [$decoder getLayer]
            if {$last ne "" && $layer eq $last_layer} {
                incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
            set last_layer $layer
        }
    }
    return [ord::dbu_to_microns $length]
}

proc pin_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    return [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# routes of changed nets, from an incremental global route with the clock nets on the given layers
proc start_route {clock_layers} {
    remove_fillers
    set_routing_layers -signal M2-M7 -clock $clock_layers
    global_route -start_incremental
}
proc finish_route {label} {
    global flow_dir
    global_route -end_incremental -allow_congestion
    set_routing_layers -signal M2-M7 -clock M4-M7
    detailed_route -output_drc $flow_dir/reports/clock_eco_${label}_violations.rpt -droute_end_iter 64 -or_seed 1 -verbose 1
    set violations 0
    if {[file exists $flow_dir/reports/clock_eco_${label}_violations.rpt]} {
        set file [open $flow_dir/reports/clock_eco_${label}_violations.rpt]
        set violations [regexp -all -line {^violation type} [read $file]]
        close $file
    }
    backend_report clock_eco.txt "$label: router violations $violations"
    if {$violations > 0} {
        error "$violations router violations after the clock eco route"
    }
    filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    global_connect
    check_placement -verbose
}

# the incremental global route takes up only new nets and nets whose pins changed, and a pin taken off and put
# back again does not count, so a net to be routed again is built anew under its own name
proc renew_net {net} {
    set name [$net getName]
    set fresh [odb::dbNet_create [ord::get_db_block] ${name}_renewed]
    $fresh setSigType [$net getSigType]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $fresh
    }
    odb::dbNet_destroy $net
    $fresh rename $name
}

build_trees
all_arrivals
if {$step eq "report"} {
    report_figures "clock eco done"
    dict for {tree group} $mux_group {
        set registers [dict get $below_of u_clock_mux_$tree.u_clock_select]
        set text "tree $tree mean shift arrival"
        foreach scene {ss ff} {
            set sum 0.0
            foreach register $registers {
                set sum [expr {$sum + ([dict get $arrivals $register $scene min] + [dict get $arrivals $register $scene max]) / 2.0}]
            }
            append text [format " %s %.1f" $scene [expr {$sum / [llength $registers]}]]
        }
        backend_report clock_eco.txt "$text ps"
    }
    exit
}
if {$step eq "detours"} {
    report_figures "routed design"
} else {
    report_figures "late branches routed again"
}
if {$step eq "detours"} {
    # detours on the late branches
    # the strip between the line-buffer rows holds the read and write data nets on m4 and m5, and clock nets into
    # it went round them: on the routed design of run signoff-25 the net to the four east leaves of the response
    # tree ran 182 um for 83 um of pin span, down to the south edge and back, and its 64 registers clocked 52 to
    # 56 ps after the group mean at ss. a clock net above registers later than their group mean by more than the
    # limit, routed longer than the detour ratio times its pin span, is routed again on m6 and m7
    set routed_length {}
    foreach cell [dict keys $below_of] {
        set inst [$block findInst $cell]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                dict set routed_length [[$iterm getNet] getName] [wire_length [$iterm getNet]]
            }
        }
    }
    set means [group_means]
    set late_nets {}
    set seen {}
    dict for {register times} $arrivals {
        set group [dict get $group_of_reg $register]
        set mid [expr {([dict get $times ss min] + [dict get $times ss max]) / 2.0}]
        if {$mid < [dict get $means $group ss] + $late_ps} {
            continue
        }
        set net [[[$block findInst $register] findITerm CLK] getNet]
        foreach cell [path_of $register] {
            if {![dict exists $seen [$net getName]]} {
                dict set seen [$net getName] 1
                set span [pin_span $net]
                set length [dict get $routed_length [$net getName]]
                if {$span > 10.0 && $length > $detour * $span} {
                    dict set late_nets [$net getName] [list $span $length]
                }
            }
            set inst [$block findInst $cell]
            set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
            if {$input eq "NULL" || [string match u_clock_mux_* $cell]} {
                break
            }
            set net [$input getNet]
        }
    }
    dict for {name lengths} $late_nets {
        backend_report clock_eco.txt [format "late branch net %s: %.1f um routed for %.1f um of pin span, routed again on m6 and m7" \
            $name [lindex $lengths 1] [lindex $lengths 0]]
    }

    # far registers of slow leaves
    # the hold eco gives a register clock pin over its slew limit at the typical corner a buffer of its own in
    # series, which took two registers of group 3 19.5 ps later at ss after the balance (run signoff-27). here a
    # leaf with a register clock pin over the trim's slew limit at tt has its far registers, those no nearer to
    # its buffer than 10 um short of the nearest slow pin, driven by a copy of the leaf buffer, fed from the same
    # net and placed at them, ahead of the balance that the next steps make
    sta::set_cmd_scene [sta::find_scene tt]
    sta::worst_slack_cmd max
    set splits {}
    foreach cell [lsort [dict keys $below_of]] {
        set inst [$block findInst $cell]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        lassign [[$inst findITerm Y] getAvgXY] found x0 y0
        set sinks {}
        set reach ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            set distance [expr {abs($x - $x0) + abs($y - $y0)}]
            lappend sinks [list $iterm $distance]
            set pin [get_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
            if {[get_property $pin slew_max] > $slew_limit && ($reach eq "" || $distance < $reach)} {
                set reach $distance
            }
        }
        if {$reach eq ""} {
            continue
        }
        set reach [expr {$reach - [ord::microns_to_dbu 10.0]}]
        set far [lmap sink $sinks {expr {[lindex $sink 1] >= $reach ? [lindex $sink 0] : [continue]}}]
        if {[llength $far] < [llength $sinks]} {
            dict set splits $cell [list $far [ord::dbu_to_microns [expr {$reach + [ord::microns_to_dbu 10.0]}]]]
        }
    }
    sta::set_cmd_scene [sta::find_scene ss]

    if {[dict size $late_nets] > 0 || [dict size $splits] > 0} {
        start_route M6-M7
        set index 0
        set renew [dict keys $late_nets]
        dict for {cell split} $splits {
            lassign $split far reach
            set inst [$block findInst $cell]
            set feed [[$inst findITerm A] getNet]
            set leaf [[$inst findITerm Y] getNet]
            set copy [odb::dbInst_create $block [$inst getMaster] clock_split_$index]
            set net [odb::dbNet_create $block clock_split_net_$index]
            $net setSigType CLOCK
            [$copy findITerm A] connect $feed
            [$copy findITerm Y] connect $net
            set xs 0
            set ys 0
            foreach iterm $far {
                lassign [$iterm getAvgXY] found x y
                incr xs $x
                incr ys $y
                $iterm disconnect
                $iterm connect $net
            }
            $copy setLocation [expr {$xs / [llength $far]}] [expr {$ys / [llength $far]}]
            $copy setPlacementStatus PLACED
            backend_report clock_eco.txt [format "slow leaf %s: %d of its registers, from %.1f um of its buffer, on a copy of it at (%.1f, %.1f) um" \
                [$leaf getName] [llength $far] $reach \
                [ord::dbu_to_microns [expr {$xs / [llength $far]}]] [ord::dbu_to_microns [expr {$ys / [llength $far]}]]]
            lappend renew [$leaf getName] [$feed getName]
            incr index
        }
        foreach name [lsort -unique $renew] {
            renew_net [$block findNet $name]
        }
        if {[dict size $splits] > 0} {
            set locked {}
            foreach inst [$block getInsts] {
                if {[$inst getPlacementStatus] eq "PLACED" && ![string match clock_split_* [$inst getName]]} {
                    $inst setPlacementStatus LOCKED
                    lappend locked $inst
                }
            }
            detailed_placement
            foreach inst $locked {
                $inst setPlacementStatus PLACED
            }
        }
        finish_route detours
        dict for {name lengths} $late_nets {
            set net [$block findNet $name]
            backend_report clock_eco.txt [format "late branch net %s: %.1f um routed" $name [wire_length $net]]
        }
    }
    write_db $::env(CLOCK_OUT_DB)
    exit
}

# early branches slowed
# a tree buffer in slvt goes to the lvt cell of the same size and footprint, so no wire changes. each round takes
# the registers within 2 ps of their group's earliest at ss and slows the lowest buffer above each that is not yet
# swapped, and whose registers all stay at least 4 ps (2 ps at ff) short of the group's latest. the windows at ff
# have room to spare, and a register early at ff alone stopped group 3 after two rounds (trial clock-7)
# a group stops when one of its earliest registers has no such buffer. a swap that takes a register clock pin
# over the slew limit at the typical corner is undone at the end
proc group_extremes {group} {
    global arrivals group_of_reg
    set result {}
    foreach scene {ss ff} {
        set low 1e9
        set high -1e9
        dict for {register times} $arrivals {
            if {[dict get $group_of_reg $register] == $group} {
                set low [expr {min($low, [dict get $times $scene min])}]
                set high [expr {max($high, [dict get $times $scene max])}]
            }
        }
        dict set result $scene [list $low $high]
    }
    return $result
}
proc latest {registers scene} {
    global arrivals
    set high -1e9
    foreach register $registers {
        set high [expr {max($high, [dict get $arrivals $register $scene max])}]
    }
    return $high
}

# a buffer also clocks the functional paths its registers launch, which lose its step of delay, so it is
# slowed only while every register below it launches with at least this setup slack in func at ss
set launch_slack {}
set file [open $::env(CLOCK_LAUNCH)]
foreach line [split [string trim [read $file]] "\n"] {
    if {![regexp {^launch (\S+) (-?[0-9.]+|inf)$} $line -> register slack]} {
        error "cannot read '$line' in $::env(CLOCK_LAUNCH)"
    }
    dict set launch_slack $register [expr {$slack eq "inf" ? 1e9 : $slack}]
}
close $file
set setup_room $::env(FLOW_CLOCK_TRIM_SETUP_PS)
proc launch_room {registers} {
    global launch_slack
    set worst 1e9
    foreach register $registers {
        if {![dict exists $launch_slack $register]} {
            error "no launch slack for $register"
        }
        set worst [expr {min($worst, [dict get $launch_slack $register])}]
    }
    return $worst
}

set swapped {}
foreach group {0 1 2 3} {
    for {set round 0} {$round < 40} {incr round} {
        lassign [dict get [group_extremes $group] ss] low_ss high_ss
        lassign [dict get [group_extremes $group] ff] low_ff high_ff
        set cells {}
        set stuck ""
        dict for {register times} $arrivals {
            if {[dict get $group_of_reg $register] != $group || [dict get $times ss min] >= $low_ss + 2.0} {
                continue
            }
            set found ""
            foreach cell [path_of $register] {
                if {[dict exists $swapped $cell]} {
                    continue
                }
                if {![regsub {_SL$} [[[$block findInst $cell] getMaster] getName] _L other] || ![string match BUF* $other]} {
                    continue
                }
                set registers [dict get $below_of $cell]
                if {[latest $registers ss] + 4.0 > $high_ss || [latest $registers ff] + 2.0 > $high_ff || \
                        [launch_room $registers] < $setup_room} {
                    continue
                }
                set found $cell
                break
            }
            if {$found eq ""} {
                set stuck $register
                break
            }
            dict set cells $found 1
        }
        if {$stuck ne ""} {
            backend_report clock_eco.txt [format "group %d: window ss %.1f ff %.1f ps after %d rounds, %s has no buffer left to slow" \
                $group [expr {$high_ss - $low_ss}] [expr {$high_ff - $low_ff}] $round $stuck]
            break
        }
        # the buffers of a round are swapped together and timed once. a buffer above or below another of the
        # round waits for the next round, so that each register moves by one measured step
        set round_cells {}
        foreach cell [dict keys $cells] {
            set related 0
            foreach chosen $round_cells {
                if {$chosen in [path_of $cell] || $cell in [path_of $chosen]} {
                    set related 1
                    break
                }
            }
            if {!$related} {
                lappend round_cells $cell
            }
        }
        foreach cell $round_cells {
            set old [[[$block findInst $cell] getMaster] getName]
            regsub {_SL$} $old _L other
            replace_cell $cell $other
            dict set swapped $cell $old
        }
        # the path iterator reads the arrivals as they stand, so the timing is brought up to date first
        sta::worst_slack_cmd max
        foreach cell $round_cells {
            set sample [lindex [dict get $below_of $cell] 0]
            set before [dict get $arrivals $sample]
            set after [arrival_of $sample]
            set delta {}
            foreach scene {ss ff} {
                foreach side {min max} {
                    dict set delta $scene $side [expr {[dict get $after $scene $side] - [dict get $before $scene $side]}]
                }
            }
            shift_registers [dict get $below_of $cell] $delta
            foreach register [dict get $below_of $cell] {
                dict set launch_slack $register [expr {[dict get $launch_slack $register] - [dict get $delta ss max]}]
            }
        }
    }
    all_arrivals
}
# slews at the typical corner, read once for every swapped buffer, since a change of the command corner times
# the design again
sta::set_cmd_scene [sta::find_scene tt]
sta::worst_slack_cmd max
set undone 0
dict for {cell old} $swapped {
    set inst [$block findInst $cell]
    set worst 0.0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
            set pin [get_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    if {$worst > $slew_limit} {
        replace_cell $cell $old
        dict unset swapped $cell
        incr undone
    }
}
sta::set_cmd_scene [sta::find_scene ss]
all_arrivals
backend_report clock_eco.txt "early branches: [dict size $swapped] buffers to lvt, $undone swaps undone for the clock slew at tt"
report_figures "early branches slowed"

# group means
# each group from 0 to 2 gets a string of delay buffers on its scan clock between the port and its mux, which
# moves its shift arrivals only: the functional clock enters the mux on its other input. the string for each
# group is chosen from the measured delay of a bufx2 in lvt and in slvt, so that the worst of the three gaps
# and the span at ss and ff has the most room
proc scan_input {tree} {
    return [[[ord::get_db_block] findInst u_clock_mux_$tree.u_clock_select] findITerm B1]
}
proc add_scan_buffer {tree master index} {
    set mux [[ord::get_db_block] findInst u_clock_mux_$tree.u_clock_select]
    lassign [$mux getLocation] x y
    set buffer [insert_buffer -buffer_cell $master -net [[[scan_input $tree] getNet] getName] \
        -load_pins [get_pins u_clock_mux_$tree.u_clock_select/B1] -buffer_name scan_delay_${tree}_$index \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
    return [get_full_name $buffer]
}
proc take_out_buffer {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

set delay_cells {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
set sample [lindex [dict get $below_of u_clock_mux_cam_low.u_clock_select] 0]
sta::worst_slack_cmd max
set before [arrival_of $sample]
set cell_delay {}
foreach master $delay_cells {
    set name [add_scan_buffer cam_low $master probe]
    sta::worst_slack_cmd max
    set after [arrival_of $sample]
    foreach scene {ss ff} {
        foreach side {min max} {
            dict set cell_delay $master $scene $side [expr {[dict get $after $scene $side] - [dict get $before $scene $side]}]
        }
    }
    take_out_buffer $name
    backend_report clock_eco.txt [format "scan delay cell %s: %.1f ps at ss, %.1f ps at ff" $master \
        [dict get $cell_delay $master ss max] [dict get $cell_delay $master ff max]]
}

set figures [figures]
foreach scene {ss ff} {
    foreach group {0 1 2 3} {
        set low($scene,$group) [expr {[dict get $figures $scene low$group] + [dict get $edges $group]}]
        set high($scene,$group) [expr {[dict get $figures $scene high$group] + [dict get $edges $group]}]
    }
}
set options {}
for {set count 0} {$count <= 4} {incr count} {
    for {set slow 0} {$slow <= $count} {incr slow} {
        set option [list $count $slow]
        foreach scene {ss ff} {
            foreach side {min max} {
                lappend option [expr {$slow * [dict get $cell_delay BUFx2_ASAP7_75t_L $scene $side] + \
                    ($count - $slow) * [dict get $cell_delay BUFx2_ASAP7_75t_SL $scene $side]}]
            }
        }
        lappend options $option
    }
}
# room of the worst gap or span at either corner, with groups 0 to 2 moved by their strings, and of the spread
# of all four groups, each from its own edge, which the shift-arrival report holds to 75 ps. the gaps and the
# span are the requirement and come first; the spread decides between strings of equal room
set best ""
set best_room -1e9
set best_spread -1e9
foreach first $options {
    foreach second $options {
        foreach third $options {
            set room 1e9
            set spread_room 1e9
            foreach scene {ss ff} offset {2 4} {
                set low0 [expr {$low($scene,0) + [lindex $first $offset]}]
                set high0 [expr {$high($scene,0) + [lindex $first [expr {$offset + 1}]]}]
                set low1 [expr {$low($scene,1) + [lindex $second $offset]}]
                set high1 [expr {$high($scene,1) + [lindex $second [expr {$offset + 1}]]}]
                set low2 [expr {$low($scene,2) + [lindex $third $offset]}]
                set high2 [expr {$high($scene,2) + [lindex $third [expr {$offset + 1}]]}]
                set room [expr {min($room, $low1 - $high0 - 200.0, $low2 - $high1 - 200.0, \
                    $low($scene,3) - $high2 - 200.0, 900.0 - ($high($scene,3) - $low0))}]
                set earliest [expr {min($low0 - [dict get $edges 0], $low1 - [dict get $edges 1], \
                    $low2 - [dict get $edges 2], $low($scene,3) - [dict get $edges 3])}]
                set latest [expr {max($high0 - [dict get $edges 0], $high1 - [dict get $edges 1], \
                    $high2 - [dict get $edges 2], $high($scene,3) - [dict get $edges 3])}]
                set spread_room [expr {min($spread_room, 75.0 - ($latest - $earliest))}]
            }
            set room [expr {round($room * 10.0) / 10.0}]
            if {$room > $best_room || ($room == $best_room && $spread_room > $best_spread)} {
                set best_room $room
                set best_spread $spread_room
                set best [list $first $second $third]
            }
        }
    }
}
start_route M4-M7
foreach tree {cam_low cam_high front} option $best {
    lassign $option count slow
    for {set index 0} {$index < $count} {incr index} {
        set master [expr {$index < $slow ? "BUFx2_ASAP7_75t_L" : "BUFx2_ASAP7_75t_SL"}]
        add_scan_buffer $tree $master $index
    }
    backend_report clock_eco.txt "group $tree: $count scan delay buffers, $slow of them in lvt"
}
backend_report clock_eco.txt [format "predicted room of the worst gap or span %.1f ps, of the spread %.1f ps" $best_room $best_spread]

# the new buffers are placed beside their muxes, every other cell stays where it is
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match scan_delay_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
finish_route delays
write_db $::env(CLOCK_OUT_DB)
