# group registers
# the flops of each group are found back from their clock pins to the group muxes, and each mux's group from the
# scan clock port behind it, by the walk of the shift-arrival report (scripts/clock_groups.tcl)
set block [ord::get_db_block]
source [file join [file dirname [info script]] .. scripts clock_groups.tcl]

# the tester edge of each group's scan clock, in ps
proc group_edges {} {
    set edges {}
    foreach group {0 1 2 3} {
        dict set edges $group [expr {[[sta::find_clock scan_clk$group] time rise] * 1e12}]
    }
    return $edges
}

# earliest (early) and latest (late) rising arrival of the group's scan clock at ss and ff over its flops, in
# ps after the group's tester edge, as a dict of scene to {low high}
proc group_band {group} {
    global flops
    set low(ss) 1e9
    set low(ff) 1e9
    set high(ss) -1e9
    set high(ff) -1e9
    sta::worst_slack_cmd max
    foreach name [dict get $flops $group] {
        set vertex [lindex [[get_pins [string map {\\ ""} $name]/CLK] vertices] 0]
        set found {}
        foreach side {min max} {
            dict for {key time} [::clock_arrival::edges $vertex rise $side] {
                lassign $key clock scene edge
                if {$edge ne "rise" || $scene ni {ss ff}} {
                    continue
                }
                if {$clock ne "scan_clk$group"} {
                    error "$name in group $group is reached by $clock"
                }
                set time [expr {$time * 1e12}]
                if {$side eq "min"} {
                    set low($scene) [expr {min($low($scene), $time)}]
                } else {
                    set high($scene) [expr {max($high($scene), $time)}]
                }
                dict set found $scene,$side 1
            }
        }
        if {[dict size $found] != 4} {
            error "no early and late arrival of scan_clk$group at ss and ff on $name"
        }
    }
    return [dict create ss [list $low(ss) $high(ss)] ff [list $low(ff) $high(ff)]]
}

# gaps, span and spread as the shift-arrival report takes them, from the band of each group (a dict of group to
# the dict that group_band returns) and the tester edges, and the room of the worst of them against the limits
# of the specification: gaps of at least 200 ps, a span of at most 900 ps and a spread of at most 75 ps
proc group_figures {bands edges} {
    set result {}
    foreach scene {ss ff} {
        set earliest 1e9
        set latest -1e9
        foreach group {0 1 2 3} {
            lassign [dict get $bands $group $scene] low high
            set at_low($group) [expr {$low + [dict get $edges $group]}]
            set at_high($group) [expr {$high + [dict get $edges $group]}]
            set earliest [expr {min($earliest, $low)}]
            set latest [expr {max($latest, $high)}]
        }
        set room 1e9
        foreach group {0 1 2} {
            set next [expr {$group + 1}]
            set gap [expr {$at_low($next) - $at_high($group)}]
            dict set result $scene gap$group $gap
            set room [expr {min($room, $gap - 200.0)}]
        }
        set span [expr {$at_high(3) - $at_low(0)}]
        dict set result $scene span $span
        set spread [expr {$latest - $earliest}]
        dict set result $scene spread $spread
        dict set result $scene room [expr {min($room, 900.0 - $span, 75.0 - $spread)}]
    }
    dict set result room [expr {min([dict get $result ss room], [dict get $result ff room])}]
    return $result
}

proc format_figures {bands edges figures} {
    set lines {}
    foreach scene {ss ff} {
        set text "$scene:"
        foreach group {0 1 2 3} {
            lassign [dict get $bands $group $scene] low high
            append text [format " group %d %.1f-%.1f" $group $low $high]
        }
        append text [format ", gaps %.1f %.1f %.1f, span %.1f, spread %.1f ps" [dict get $figures $scene gap0] \
            [dict get $figures $scene gap1] [dict get $figures $scene gap2] [dict get $figures $scene span] \
            [dict get $figures $scene spread]]
        lappend lines $text
    }
    return $lines
}
