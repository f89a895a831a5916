source [file join [file dirname [info script]] backend_setup.tcl]

read_corners {ss}
read_physical_views
read_db $::env(AREA_DB)
set block [ord::get_db_block]
read_spef $::env(AREA_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
suppress_message STA 1010
set_backend_rc
begin_report area_eco.txt

set candidate_ps $::env(FLOW_AREA_CANDIDATE_PS)
set keep_ps $::env(FLOW_AREA_KEEP_PS)
set slew_ps $::env(FLOW_AREA_SLEW_PS)

# the smaller cell of each function, by name without the threshold suffix
# the platform bars the weak cells (*xp*), and this step alone lifts the bar: a cell goes to one only while every
# path through it keeps the kept slack at ss and its output slew stays under the limit, and the hold eco that
# follows times every mode and corner with it
set smaller {
    XOR2x2 XOR2xp5 XNOR2x2 XNOR2xp5 NAND2x1 NAND2xp5 NOR2x1 NOR2xp33 NAND3x1 NAND3xp33 NOR3x1 NOR3xp33
    AOI21x1 AOI21xp5 OAI21x1 OAI21xp5 AOI22x1 AOI22xp5 OAI22x1 OAI22xp5 AOI211x1 AOI211xp5 AOI221x1 AOI221xp5
    AO21x2 AO21x1 AO22x2 AO22x1 AO32x2 AO32x1 AO221x2 AO221x1 AND3x2 AND3x1 AND4x2 AND4x1 OR3x2 OR3x1
    OR4x2 OR4x1 OR5x2 OR5x1
    BUFx3 BUFx2 BUFx4 BUFx2 BUFx4f BUFx2 BUFx5 BUFx2 BUFx6f BUFx2 BUFx8 BUFx2 BUFx10 BUFx2
    INVx2 INVx1 INVx3 INVx1 INVx4 INVx1 INVx5 INVx1 INVx6 INVx1
}

# candidates
# a cell on a clock net, at a port, or placed by the hold eco, the clock eco or the scan-enable tree keeps its
# master, as does a cell with no timed path in the functional mode
sta::worst_slack_cmd max
set candidates {}
set skipped [dict create clock 0 port 0 untimed 0 slack 0]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(\w+)_ASAP7_75t_(L|SL)$} $master -> base vt] || ![dict exists $smaller $base]} {
        continue
    }
    set name [$inst getName]
    if {[regexp {^(hold|eco_|scan_delay_|scan_en)} $name] || [$inst isDoNotTouch]} {
        continue
    }
    set reason ""
    set output ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getSigType] eq "CLOCK"} {
            set reason clock
        } elseif {[llength [$net getBTerms]] > 0} {
            set reason port
        }
        if {[$iterm isOutputSignal]} {
            set output [$iterm getMTerm]
        }
    }
    if {$reason eq "" && $output eq ""} {
        set reason untimed
    }
    if {$reason eq ""} {
        set pin [string map {\\ ""} $name]/[$output getName]
        set slack [get_property [get_pins $pin] slack_max]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            set reason untimed
        } elseif {$slack < $candidate_ps} {
            set reason slack
        }
    }
    if {$reason ne ""} {
        dict incr skipped $reason
        continue
    }
    set target [[ord::get_db] findMaster [dict get $smaller $base]_ASAP7_75t_$vt]
    if {$target eq "NULL"} {
        error "no master [dict get $smaller $base]_ASAP7_75t_$vt"
    }
    dict set candidates $name [list [$inst getMaster] $target $pin]
}
backend_report area_eco.txt [format "candidates: %d cells with at least %.0f ps of setup slack at ss; left: %d on clock nets, %d at ports, %d untimed, %d with less slack" \
    [dict size $candidates] $candidate_ps [dict get $skipped clock] [dict get $skipped port] \
    [dict get $skipped untimed] [dict get $skipped slack]]

# swaps
# every candidate is changed. then, pass by pass, every changed cell whose output slew passes the limit goes
# back, and of the cells whose worst path at ss falls under the kept slack every other one in the order of the
# list goes back, until none is left: the cells of one path share its slack, and taking back all of them gave
# up 62% of the candidates in trial area-1. the swaps are then taken back and made again with the incremental
# global route open, so that it sees only the pins that change in the end
proc swap {name side} {
    global candidates
    replace_cell [get_cells [string map {\\ ""} $name]] \
        [lindex [get_lib_cells [[lindex [dict get $candidates $name] $side] getName]] 0]
}
set before [slack_ps max]
set limits_before [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
dict for {name found} $candidates {
    swap $name 1
}
set pass 0
while {1} {
    sta::worst_slack_cmd max
    set late {}
    set slow {}
    dict for {name found} $candidates {
        set pin [get_pins [lindex $found 2]]
        if {[get_property $pin slew_max] > $slew_ps} {
            lappend slow $name
        } elseif {[get_property $pin slack_max] < $keep_ps} {
            lappend late $name
        }
    }
    incr pass
    if {[llength $late] + [llength $slow] == 0} {
        break
    }
    set back $slow
    foreach {name other} $late {
        lappend back $name
    }
    foreach name $back {
        swap $name 0
        dict unset candidates $name
    }
    backend_report area_eco.txt [format "pass %d: %d changed cells under %.0f ps of slack and %d over %.0f ps of slew, %d taken back, %d left" \
        $pass [llength $late] $keep_ps [llength $slow] $slew_ps [llength $back] [dict size $candidates]]
}
set after [slack_ps max]
# the weak cells have lower capacitance limits, which sign-off checks at every pin
set limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
backend_report area_eco.txt "slew and capacitance limit violations at ss: [join $limits_before { and }] before, [join $limits { and }] after"
if {[lindex $limits 0] > [lindex $limits_before 0] || [lindex $limits 1] > [lindex $limits_before 1]} {
    error "the swaps add slew or capacitance limit violations"
}
dict for {name found} $candidates {
    swap $name 0
}
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
dict for {name found} $candidates {
    swap $name 1
}
if {abs([slack_ps max] - $after) > 0.05} {
    error "the swaps made again give a worst setup of [slack_ps max] ps against $after ps"
}

set area 0.0
set nets {}
set count {}
dict for {name found} $candidates {
    lassign $found old new
    set area [expr {$area + ([$old getWidth] - [$new getWidth]) * [$old getHeight]}]
    dict incr count "[$old getName] -> [$new getName]"
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
}
set nets [lsort -unique $nets]
set area [expr {$area / double([$block getDbUnitsPerMicron]) ** 2}]
backend_report area_eco.txt [format "changed cells: %d, %.1f um2 less, %d nets changed; worst setup at ss %.1f ps before and %.1f ps after" \
    [dict size $candidates] $area [llength $nets] $before $after]
foreach change [lsort [dict keys $count]] {
    backend_report area_eco.txt "  $change: [dict get $count $change]"
}

# wires
# every signal wire is taken up and the whole design routed again from its global route, in which only the
# changed nets differ. with their old wires kept for the hold eco to route, the extraction of run signoff-29
# found no wire on the 14,592 changed nets, and the eco's first round read 281 hold misses in func at ff for 10
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -allow_congestion
set flow_dir $::env(FLOW_DIR)
detailed_route -output_drc $flow_dir/reports/area_eco_violations.rpt -droute_end_iter 64 -or_seed 1 -verbose 1
set antennas [check_antennas -report_file $flow_dir/reports/area_eco_antennas.txt]
backend_report area_eco.txt "antenna violations $antennas"
if {$antennas > 0} {
    error "$antennas antenna violations"
}
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
set violations 0
if {[file exists $flow_dir/reports/area_eco_violations.rpt]} {
    set file [open $flow_dir/reports/area_eco_violations.rpt]
    set violations [regexp -all -line {^violation type} [read $file]]
    close $file
}
backend_report area_eco.txt "router violations $violations"
if {$violations > 0} {
    error "$violations router violations after the area eco route"
}
write_db $::env(AREA_OUT_DB)
