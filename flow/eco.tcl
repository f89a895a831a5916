source [file join [file dirname [info script]] backend_setup.tcl]
source [file join [file dirname [info script]] eco_route.tcl]

set round $::env(ECO_ROUND)
# a later round whose route of its changed nets stopped is done again with the whole design routed, and so
# takes the first round's margins
set whole [expr {$round == 1 || [info exists ::env(ECO_WHOLE)]}]
set label "eco round $round"
if {$round > 1 && $whole} {
    append label " (whole design)"
}
if {[info exists ::env(ECO_TIMING_ONLY)]} {
    set label "eco final"
}

# hold margins of this round
# the first round routes the whole design again, which moved untouched hold slacks by -4.6 ps at the first
# percentile (run eco-6), so it takes a wider margin than the later rounds
proc round_margin {margins round whole} {
    return [lindex $margins [expr {$whole ? 0 : min($round, [llength $margins]) - 1}]]
}
set margin [round_margin $::env(FLOW_ECO_HOLD_MARGIN_PS) $round $whole]
set shift_margin [round_margin $::env(FLOW_ECO_SHIFT_HOLD_MARGIN_PS) $round $whole]
set hold_margins [dict create func $margin capture $margin shift $shift_margin]
set setup_margin $::env(FLOW_ECO_SETUP_MARGIN_PS)
set report eco.txt
if {$round == 1 && ![info exists ::env(ECO_WHOLE)]} {
    begin_report $report
}

# slacks and delays by mode and corner
# an endpoint needs the delay that clears its worst hold slack at each corner by its mode's margin; its setup
# slack is the worst over every mode and corner
set need {}
set holds {}
set worst {}
set setup_where {}
set slow_clock_pins {}
set slow_pins {}
set pin_kind {}
set setup {}
set early {}
set late {}
foreach path $::env(ECO_SLACKS) {
    if {![regexp {_(func|shift|capture)_(ss|tt|ff)\.txt$} $path -> mode corner]} {
        error "no mode and corner in the name of $path"
    }
    set file [open $path]
    set lines [split [string trim [read $file]] "\n"]
    close $file
    if {[llength $lines] < 1000} {
        error "$path holds [llength $lines] lines"
    }
    foreach line $lines {
        switch -regexp -matchvar fields -- $line {
            {^endpoint (\S+) (-?[0-9.]+|inf) (-?[0-9.]+|inf)$} {
                lassign $fields -> pin hold_slack setup_slack
                foreach side {hold setup} slack [list $hold_slack $setup_slack] {
                    if {$slack ne "inf" && (![dict exists $worst $mode $corner $side] || \
                            $slack < [lindex [dict get $worst $mode $corner $side] 0])} {
                        dict set worst $mode $corner $side [list $slack $pin]
                    }
                }
                if {$hold_slack ne "inf"} {
                    dict set holds $pin $mode $corner $hold_slack
                    set delay [expr {[dict get $hold_margins $mode] - $hold_slack}]
                    if {$delay > 0 && (![dict exists $need $pin $corner] || $delay > [dict get $need $pin $corner])} {
                        dict set need $pin $corner $delay
                    }
                }
                if {$setup_slack ne "inf" && (![dict exists $setup $pin] || $setup_slack < [dict get $setup $pin])} {
                    dict set setup $pin $setup_slack
                    dict set setup_where $pin [list $mode $corner]
                }
            }
            {^delay (\S+) ([0-9.]+) ([0-9.]+) [0-9]+$} {
                lassign $fields -> master fast slow
                if {![dict exists $early $master $corner] || $fast < [dict get $early $master $corner]} {
                    dict set early $master $corner $fast
                }
                if {![dict exists $late $master] || $slow > [dict get $late $master]} {
                    dict set late $master $slow
                }
            }
            {^clock_slew (\S+) ([0-9.]+)$} {
                lassign $fields -> pin slew
                dict set slow_clock_pins $pin $slew
            }
            {^slew (\S+) ([0-9.]+) (clock|signal)$} {
                lassign $fields -> pin slew kind
                dict set slow_pins $pin $slew
                dict set pin_kind $pin $kind
            }
            default {
                error "cannot read '$line' in $path"
            }
        }
    }
}

# timing of the database coming in, by mode and corner
if {![info exists ::env(ECO_WHOLE)]} {
    set lowest {}
    foreach mode {func shift capture} {
        set text {}
        foreach side {hold setup} {
            set values {}
            foreach corner {ss tt ff} {
                lassign [dict get $worst $mode $corner $side] slack pin
                lappend values "$corner [format %.1f $slack]"
                if {![dict exists $lowest $side] || $slack < [lindex [dict get $lowest $side] 0]} {
                    dict set lowest $side [list $slack $mode $corner $pin]
                }
            }
            lappend text "$side [join $values { }]"
        }
        backend_report $report "$label: $mode [join $text {, }] ps"
    }
    foreach side {hold setup} {
        lassign [dict get $lowest $side] slack mode corner pin
        backend_report $report [format "%s: worst %s %.1f ps in %s %s at %s" $label $side $slack $mode $corner $pin]
    }
}
if {[info exists ::env(ECO_TIMING_ONLY)]} {
    exit
}

read_corners {ss tt ff}
read_physical_views
read_db $::env(ECO_DB)
set block [ord::get_db_block]

# delay chains, smallest first
# a chain gains its cells' fastest delays at each corner and costs their slowest in setup
set masters {}
foreach master {BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L} {
    if {[dict exists $early $master] && [llength [dict keys [dict get $early $master]]] == 3} {
        lappend masters $master
    }
}
if {[llength $masters] == 0} {
    error "no delays measured for the eco cells"
}
set chains {}
foreach first $masters {
    lappend chains [list $first]
    foreach second $masters {
        lappend chains [list $first $second]
        foreach third $masters {
            lappend chains [list $first $second $third]
        }
    }
}
proc chain_area {chain} {
    set area 0.0
    foreach master $chain {
        set cell [[ord::get_db] findMaster $master]
        set area [expr {$area + [$cell getWidth] * [$cell getHeight]}]
    }
    return $area
}
set chains [lsort -command {apply {{a b} {expr {[chain_area $a] < [chain_area $b] ? -1 : [chain_area $a] > [chain_area $b]}}}} $chains]

# endpoints within the hold margin
# each gets the smallest chain in front of its pin that clears the margin at every corner and leaves the setup
# margin; ports and endpoints without room in setup are listed and left
set plan {}
set left {}
dict for {pin delays} $need {
    if {[get_pins -quiet $pin] eq ""} {
        lappend left "$pin port"
        continue
    }
    set room 1e9
    if {[dict exists $setup $pin]} {
        set room [expr {[dict get $setup $pin] - $setup_margin}]
    }
    set found {}
    foreach chain $chains {
        set cost 0.0
        foreach master $chain {
            set cost [expr {$cost + [dict get $late $master]}]
        }
        if {$cost > $room} {
            continue
        }
        set enough 1
        dict for {corner delay} $delays {
            set gain 0.0
            foreach master $chain {
                set gain [expr {$gain + [dict get $early $master $corner]}]
            }
            if {$gain < $delay} {
                set enough 0
            }
        }
        if {$enough} {
            set found $chain
            break
        }
    }
    if {$found eq ""} {
        lappend left [format "%s needs %s, setup room %.1f ps" $pin $delays $room]
        continue
    }
    dict set plan $pin $found
}
backend_report $report "$label: [dict size $plan] endpoints get delay cells, [llength $left] are left"
foreach line $left {
    backend_report $report "$label left: $line"
}

# clock pins near the slew limit
# the slow pins of a leaf net sit at the end of its longest wires, so a buffer at their centre takes them off
# the net, and the hold repair of the next round sees their later clock
set slew_nets {}
dict for {name slew} $slow_clock_pins {
    set net [get_full_name [get_nets -of_objects [get_pins $name]]]
    dict lappend slew_nets $net $name
    backend_report $report [format "%s: clock pin %s at %.1f ps on %s" $label $name $slew $net]
}
# pins near the slew limit
# the pins of a net that are over sit at the far end of its longest wires; a buffer halfway between the driver and
# their centre drives them, which halves the wire behind each stage. on a net from an input port the buffer
# stands at the port, whose outside driver is weak, and on a clock net it is the clock buffer
set signal_nets {}
dict for {name slew} $slow_pins {
    set net [get_full_name [get_nets -of_objects [get_pins $name]]]
    dict lappend signal_nets $net $name
    backend_report $report [format "%s: signal pin %s at %.1f ps on %s" $label $name $slew $net]
}

# endpoints short of setup
# each endpoint's slack is its worst over the modes and corners, and the repair times the mode and corner of
# the worst of them
set repair_margin $::env(FLOW_ECO_SETUP_REPAIR_PS)
set late {}
set repair_at {}
dict for {pin slack} $setup {
    if {$slack < $repair_margin} {
        dict set late $pin $slack
        if {$repair_at eq "" || $slack < [dict get $late [lindex $repair_at 0]]} {
            set repair_at [list $pin {*}[dict get $setup_where $pin]]
        }
    }
}
if {[dict size $plan] == 0 && [dict size $slew_nets] == 0 && [dict size $signal_nets] == 0 && [dict size $late] == 0} {
    write_db $::env(ECO_OUT_DB)
    exit
}

remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
set nets {}

# setup repair by sizing
# the cells of the late paths are upsized in place, timed on the round's extraction in the mode of the worst
# endpoint at its three corners. registers and hold cells keep their size, and no cell is added, so every cell
# keeps the row height. the spef is read for each corner, since one read without a corner times the other
# corners without wires
set resized {}
if {[dict size $late] > 0} {
    lassign $repair_at worst_pin repair_mode repair_corner
    foreach corner {ss tt ff} {
        read_spef -corner $corner $::env(ECO_SPEF)
    }
    set ::clock_tree_built 1
    source [file join [file dirname [info script]] shift_sdc.tcl]
    if {$repair_mode eq "shift"} {
        read_shift_sdc constraints/shift.sdc
    } else {
        read_sdc constraints/$repair_mode.sdc
    }
    suppress_message STA 1010
    set_backend_rc
    set_dont_use [get_lib_cells $::env(FLOW_DONT_USE)]
    # the area recovery's weak cells stay open to the repair, which only sizes up from them
    unset_dont_use [get_lib_cells {*xp5_ASAP7_75t_* *xp33_ASAP7_75t_*}]
    set keep [concat [all_registers -cells] [get_cells -quiet hold*]]
    set_dont_touch $keep

    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [$inst getMaster]
    }
    repair_timing -setup -setup_margin $repair_margin -sequence sizeup -skip_pin_swap -skip_gate_cloning \
        -skip_buffering -skip_buffer_removal -skip_size_down -skip_vt_swap -skip_crit_vt_swap -skip_last_gasp -verbose
    set instances [llength [$block getInsts]]
    if {$instances != [dict size $masters]} {
        error "setup repair changed the instance count from [dict size $masters] to $instances"
    }
    foreach inst [$block getInsts] {
        set old [dict get $masters [$inst getName]]
        if {$old ne [$inst getMaster]} {
            dict set resized [$inst getName] [list $old [$inst getMaster]]
        }
    }

    # hold behind the upsized cells
    # an endpoint on a fast path through an upsized cell is timed at each corner with the new and the old
    # masters. its hold slack in every mode, with the gain of its planned chain, must keep the mode's margin
    # after that change, which is taken from the repair mode for the others; an upsize that breaks it is taken
    # back
    proc worst_path_ps {paths} {
        set slack inf
        foreach path $paths {
            set value [get_property $path slack]
            if {$slack eq "inf" || $value < $slack} {
                set slack $value
            }
        }
        return $slack
    }
    proc hold_slacks {pins} {
        set slacks {}
        foreach pin $pins {
            foreach corner {ss tt ff} {
                dict set slacks $pin $corner [worst_path_ps [find_timing_paths -to $pin -path_delay min -corner $corner]]
            }
        }
        return $slacks
    }
    proc swap_masters {resized side} {
        dict for {name pair} $resized {
            replace_cell [get_cells $name] [lindex [get_lib_cells [[lindex $pair $side] getName]] 0]
        }
    }
    set backed {}
    while {[dict size $resized] > 0} {
        set cone {}
        dict for {name pair} $resized {
            foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
                foreach path [find_timing_paths -through $pin -path_delay min -group_path_count 100000 \
                        -endpoint_path_count 1 -unique_paths_to_endpoint] {
                    dict set cone [get_full_name [get_property $path endpoint]] 1
                }
            }
        }
        set new_slacks [hold_slacks [dict keys $cone]]
        swap_masters $resized 0
        set old_slacks [hold_slacks [dict keys $cone]]
        swap_masters $resized 1
        set broken {}
        dict for {pin corners} $new_slacks {
            if {![dict exists $holds $pin]} {
                continue
            }
            dict for {mode slacks} [dict get $holds $pin] {
                dict for {corner slack} $slacks {
                    set new [dict get $corners $corner]
                    set old [dict get $old_slacks $pin $corner]
                    set change [expr {$new eq "inf" || $old eq "inf" ? 0.0 : $new - $old}]
                    set gain 0.0
                    if {[dict exists $plan $pin]} {
                        foreach master [dict get $plan $pin] {
                            set gain [expr {$gain + [dict get $early $master $corner]}]
                        }
                    }
                    set estimate [expr {$slack + $gain + $change}]
                    if {$change < -0.01 && $estimate < [dict get $hold_margins $mode]} {
                        dict set broken $pin [list $mode $corner $estimate]
                    }
                }
            }
        }
        if {[dict size $broken] == 0} {
            break
        }
        dict for {pin found} $broken {
            lassign $found mode corner estimate
            foreach path [find_timing_paths -to $pin -path_delay min -corner $corner] {
                foreach point [get_property $path points] {
                    set name [get_full_name [get_property $point pin]]
                    if {[get_ports -quiet $name] ne ""} {
                        continue
                    }
                    set name [get_full_name [get_cells -of_objects [get_property $point pin]]]
                    if {[dict exists $resized $name]} {
                        swap_masters [dict create $name [dict get $resized $name]] 0
                        dict unset resized $name
                        backend_report $report [format "%s: upsize of %s taken back, hold at %s would be %.1f ps in %s %s" \
                            $label $name $pin $estimate $mode $corner]
                    }
                }
            }
        }
    }

    set area 0.0
    dict for {name pair} $resized {
        lassign $pair old new
        set area [expr {$area + [ord::dbu_to_microns [$new getWidth]] * [ord::dbu_to_microns [$new getHeight]] - \
            [ord::dbu_to_microns [$old getWidth]] * [ord::dbu_to_microns [$old getHeight]]}]
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets $net
            }
        }
    }
    set still 0
    dict for {pin slack} $late {
        set slack [worst_path_ps [find_timing_paths -to $pin -path_delay max -corner $repair_corner]]
        if {$slack eq "inf" || $slack < $repair_margin} {
            incr still
        }
    }
    backend_report $report [format "%s: setup repair in %s %s, %d endpoints under %.1f ps, worst %.1f ps at %s: %d cells upsized (%+.2f um2), worst %.1f ps on the round's extraction, %d endpoints still under" \
        $label $repair_mode $repair_corner [dict size $late] $repair_margin [dict get $late $worst_pin] $worst_pin \
        [dict size $resized] $area [worst_path_ps [find_timing_paths -path_delay max -corner $repair_corner]] $still]
    dict for {name pair} $resized {
        backend_report $report "$label: upsized $name [[lindex $pair 0] getName] -> [[lindex $pair 1] getName]"
    }
    unset_dont_touch $keep
    unset_dont_use [get_lib_cells $::env(FLOW_DONT_USE)]
}

# insertion
# the cells go in front of the endpoint pin, placed at the pin and legalized below

# slew buffers go in first, so that a delay chain for the same pin goes between the buffer and the pin
set slew_count 0
dict for {name pins} $signal_nets {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found pin_x pin_y
        set x [expr {$x + [ord::dbu_to_microns $pin_x] / [llength $pins]}]
        set y [expr {$y + [ord::dbu_to_microns $pin_y] / [llength $pins]}]
    }
    set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
    if {$driver ne ""} {
        lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
        set x [expr {($x + [ord::dbu_to_microns $driver_x]) / 2}]
        set y [expr {($y + [ord::dbu_to_microns $driver_y]) / 2}]
    } else {
        set box [[lindex [[$block findBTerm [get_full_name [get_ports -of_objects [get_nets $name]]]] getBPins] 0] getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set cell $::env(FLOW_ECO_SLEW_BUFFER)
    if {[dict get $pin_kind [lindex $pins 0]] eq "clock"} {
        set cell $::env(FLOW_ECO_CLOCK_BUFFER)
    }
    lappend nets [sta::sta_to_db_net [get_nets $name]]
    insert_buffer -buffer_cell $cell -net $name -load_pins [get_pins $pins] \
        -buffer_name eco_slew_${round}_$slew_count -net_name eco_slew_net_${round}_$slew_count -location [list $x $y]
    lappend nets [sta::sta_to_db_net [get_nets -of_objects [get_pins [lindex $pins 0]]]]
    incr slew_count
}
set count 0
dict for {name chain} $plan {
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set index 0
    foreach master $chain {
        set net [get_nets -of_objects $pin]
        lappend nets [sta::sta_to_db_net $net]
        insert_buffer -buffer_cell $master -net [get_full_name $net] -load_pins $pin \
            -buffer_name hold_mend_eco_${round}_${count}_$index -net_name hold_mend_eco_net_${round}_${count}_$index \
            -location $location
        incr index
    }
    lappend nets [sta::sta_to_db_net [get_nets -of_objects $pin]]
    incr count
}
set index 0
dict for {name pins} $slew_nets {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found pin_x pin_y
        set x [expr {$x + [ord::dbu_to_microns $pin_x] / [llength $pins]}]
        set y [expr {$y + [ord::dbu_to_microns $pin_y] / [llength $pins]}]
    }
    lappend nets [sta::sta_to_db_net [get_nets $name]]
    insert_buffer -buffer_cell $::env(FLOW_ECO_CLOCK_BUFFER) -net $name -load_pins [get_pins $pins] \
        -buffer_name eco_clock_${round}_$index -net_name eco_clock_net_${round}_$index -location [list $x $y]
    lappend nets [sta::sta_to_db_net [get_nets -of_objects [get_pins [lindex $pins 0]]]]
    incr index
}
set nets [lsort -unique $nets]
backend_report $report "$label: $count chains, $index clock buffers, $slew_count slew buffers, [dict size $resized] upsized cells, [llength $nets] nets changed"

# legalization of this round's new and upsized cells only
# every other cell is locked around the placer, so no routed cell moves. the cells of the earlier rounds are
# locked too: in run signoff-23 the second round's placer moved two routed cells of the first round by 0.27 and
# 0.59 um, the global route took up the wires of their nets, and the route of the changed nets stopped (DRT-1231)
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match hold_mend_eco_${round}_* $name] && \
            ![string match eco_clock_${round}_* $name] && ![string match eco_slew_${round}_* $name] && \
            ![dict exists $resized $name]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires
# in the first round every signal wire is taken up and the whole design routed again from its global route, in
# which only the changed nets differ: a route of the changed nets alone stopped in its third iteration on a pin
# of a rerouted broadcast net that it found without an access point (DRT-1231), with or without a free site
# beside each new cell and after pin_access (run eco-6). later rounds change a few nets and route only those.
# where that route stops, the round is done again from the same database with every signal wire taken up: in
# runs signoff-23 and signoff-24 the second round's route stopped on a scan-enable pin (DRT-1231), and keeping
# the first round's database left hold misses that the second round had planned to mend
if {$whole} {
    set nets [lmap net [$block getNets] {expr {[$net getSigType] in {POWER GROUND} ? [continue] : $net}}]
    backend_report $report "$label: every signal wire taken up, [llength $nets] nets routed again"
} else {
    # wires that end on an m2 pin shape at a tile edge of the router's first pass (eco_route.tcl)
    set cut [tile_edge_nets $block $nets]
    dict for {name found} $cut {
        lassign $found net x y
        lappend nets $net
        backend_report $report [format "%s: wire of %s ends on a pin's m2 shape at the tile edge x %.3f um, routed again" \
            $label $name [ord::dbu_to_microns $x]]
    }
}
foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -allow_congestion
if {[catch {detailed_route -output_drc $flow_dir/reports/eco_${round}_violations.rpt -droute_end_iter 64 -or_seed 1 \
        -verbose 1} message]} {
    if {$whole} {
        backend_report $report "$label: route stopped ($message)"
        error "eco route stopped: $message"
    }
    backend_report $report "$label: route stopped ($message), the round is done again with the whole design routed"
    exit 3
}

set antennas [check_antennas -report_file $flow_dir/reports/eco_${round}_antennas.txt]
backend_report $report "$label: antenna violations $antennas"
if {$antennas > 0} {
    error "$antennas antenna violations"
}

# fill
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

set violations 0
if {[file exists $flow_dir/reports/eco_${round}_violations.rpt]} {
    set file [open $flow_dir/reports/eco_${round}_violations.rpt]
    set violations [regexp -all -line {^violation type} [read $file]]
    close $file
}
backend_report $report "$label: router violations $violations"
if {$violations > 0} {
    error "$violations router violations after the eco route"
}
write_db $::env(ECO_OUT_DB)
