source [file join [file dirname [info script]] .. flow backend_setup.tcl]

set mode $::env(HOLD_CLASSES_MODE)
set corner $::env(HOLD_CLASSES_CORNER)
set database $::env(HOLD_CLASSES_ODB)
set parasitics $::env(HOLD_CLASSES_SPEF)
set check_dir $::env(OWNCHECK_DIR)
if {$mode ni {func shift capture}} {
    error "mode $mode is not func, shift or capture"
}
if {$corner ni {ss tt ff}} {
    error "corner $corner is not ss, tt or ff"
}
foreach file [list $database $parasitics] {
    if {![file exists $file]} {
        error "$file is missing"
    }
}

read_corners [list $corner]
read_physical_views
read_db $database
read_spef $parasitics
set ::clock_tree_built 1
# shift is read with the scan_en case at the scan flops and the group muxes (flow/shift_sdc.tcl)
source [file join [file dirname [info script]] .. flow shift_sdc.tcl]
if {$mode eq "shift"} {
    read_shift_sdc constraints/shift.sdc
} else {
    read_sdc constraints/$mode.sdc
}

# tree of every flop and clock gate
set block [ord::get_db_block]
source [file join [file dirname [info script]] clock_groups.tcl]
set tree_of {}
dict for {name mux} $mux_of_flop {
    dict set tree_of [string map {\\ ""} $name] $mux
}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [set mux [clock_mux $net]] ne ""} {
        dict set tree_of [string map {\\ ""} [$inst getName]] $mux
    }
}
dict for {name mux} $tree_of {
    dict set tree_of $name [regsub {^u_clock_mux_(\w+)\.u_clock_select$} $mux {\1}]
}

proc pin_owner {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    return [string map {\\ ""} [get_full_name [$pin instance]]]
}

proc is_macro {pin} {
    if {[get_property $pin is_port]} {
        return 0
    }
    return [string match fakeregfile* [get_property [$pin instance] ref_name]]
}

proc pin_tree {pin} {
    global tree_of
    set owner [pin_owner $pin]
    if {$owner ne "" && [dict exists $tree_of $owner]} {
        return [dict get $tree_of $owner]
    }
    return ""
}

proc side_name {pin} {
    if {[get_property $pin is_port]} {
        return [expr {[string match scan_* [get_full_name $pin]] ? "scan_port" : "port"}]
    }
    return [pin_tree $pin]
}

# early arrival of the launching clock at the register behind a start pin, or the external arrival of an
# input port
proc launch_arrival {start clock} {
    set vertex [lindex [$start vertices] 0]
    if {[get_property $start is_port]} {
        set paths [$vertex path_iterator rise min]
        set arrival {}
        while {[$paths has_next]} {
            set path [$paths next]
            if {$arrival eq "" || [$path arrival] < $arrival} {
                set arrival [$path arrival]
            }
        }
        $paths finish
        return [expr {$arrival * 1e12}]
    }
    set clock_pin ""
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] eq "Reg Clk to Q"} {
            set clock_pin [$edge from_pin]
        }
    }
    $edges finish
    if {$clock_pin eq ""} {
        error "no clock arc reaches [get_full_name $start]"
    }
    set early {}
    set paths [[lindex [$clock_pin vertices] 0] path_iterator rise min]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> source] &&
            $source eq [get_name $clock] && ($early eq "" || [$path arrival] < $early)} {
            set early [$path arrival]
        }
    }
    $paths finish
    if {$early eq ""} {
        error "[get_name $clock] reaches no rising edge at [get_full_name $clock_pin]"
    }
    return [expr {$early * 1e12}]
}

# class of a path end; the first rule that holds wins
proc hold_class {start end} {
    if {[is_macro $start]} {
        return macro_read
    }
    if {[is_macro $end]} {
        return macro_input
    }
    if {[get_property $start is_port] || [get_property $end is_port]} {
        return ports
    }
    set from [pin_tree $start]
    set to [pin_tree $end]
    if {$from eq "" || $to eq ""} {
        return other
    }
    set scan [expr {[get_property $end lib_pin_name] eq "SI"}]
    if {$from eq $to} {
        return [expr {$scan ? "scan_in_tree" : "in_tree"}]
    }
    return [expr {$scan ? "scan_across_trees" : "across_trees"}]
}

# every endpoint with negative hold slack, worst path of each
# -slack_max 0 also returns the paths at zero slack, which are met
# the timer's own worst and total are taken first, since a new search frees the path ends
set wns [slack_ps min]
set tns [tns_ps min]
set path_ends [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
set worst_of {}
foreach path_end $path_ends {
    if {[$path_end slack] > -1e-15} {
        continue
    }
    set end [$path_end pin]
    set name [get_full_name $end]
    if {![dict exists $worst_of $name] || [$path_end slack] < [[dict get $worst_of $name] slack]} {
        dict set worst_of $name $path_end
    }
}
if {[llength $path_ends] >= 1000000} {
    error "more than a million hold paths, so some endpoints may be missing"
}

# classes and tree pairs
set classes {macro_read macro_input scan_in_tree scan_across_trees across_trees in_tree ports other}
set members {}
set pairs {}
set total_ps 0.0
dict for {name path_end} $worst_of {
    set start [[[$path_end path] start_path] pin]
    set end [$path_end pin]
    set slack [expr {[$path_end slack] * 1e12}]
    set total_ps [expr {$total_ps + $slack}]
    set capture_path [$path_end target_clk_path]
    if {$capture_path ne "NULL"} {
        set capture [expr {[$capture_path arrival] * 1e12}]
    } else {
        set capture [expr {[$path_end target_clk_delay] * 1e12}]
    }
    set launch [launch_arrival $start [get_property $path_end startpoint_clock]]

    set class [hold_class $start $end]
    set start_name [string map {\\ ""} [get_full_name $start]]
    set end_name [string map {\\ ""} $name]
    dict lappend members $class [list $slack $end_name $start_name $launch $capture]
    if {$class ni {macro_read macro_input other}} {
        dict lappend pairs [list $class [side_name $start] [side_name $end]] $slack
    }
}
if {abs($total_ps - $tns) > 0.5} {
    error [format "classed endpoints add up to %.1f ps of hold, the timer reads %.1f ps" $total_ps $tns]
}

# class table
set lines [list "hold classes in $mode at $corner on $database with $parasitics" \
    [format "hold wns %.1f tns %.1f ps over %d endpoints" $wns $tns [dict size $worst_of]] ""]
lappend lines [format "%-18s %6s %9s %10s %8s %8s %8s  %s" class count worst total launch capture skew \
    "worst endpoint (startpoint)"]
foreach class $classes {
    if {![dict exists $members $class]} {
        lappend lines [format "%-18s %6d %9s %10s %8s %8s %8s" $class 0 - - - - -]
        continue
    }
    set sorted [lsort -real -index 0 [dict get $members $class]]
    set sum 0.0
    foreach member $sorted {
        set sum [expr {$sum + [lindex $member 0]}]
    }
    lassign [lindex $sorted 0] slack end_name start_name launch capture
    lappend lines [format "%-18s %6d %9.1f %10.1f %8.1f %8.1f %8.1f  %s (%s)" $class [llength $sorted] $slack $sum \
        $launch $capture [expr {$capture - $launch}] $end_name $start_name]
}
lappend lines "" "worst, total and the clock columns are in ps; launch and capture are the clock arrivals of the" \
    "worst path at its launching and capturing pins (the external arrival for an input port), skew is" \
    "capture less launch" ""

# tree pairs
lappend lines [format "%-18s %-9s %-9s %6s %9s" class from to count worst]
foreach key [lsort [dict keys $pairs]] {
    set slacks [dict get $pairs $key]
    lappend lines [format "%-18s %-9s %-9s %6d %9.1f" {*}$key [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}

# endpoints in no class
set others {}
if {[dict exists $members other]} {
    set others [lsort -real -index 0 [dict get $members other]]
}
lappend lines "" "other: [llength $others] endpoints"
foreach member $others {
    lassign $member slack end_name start_name
    lappend lines [format "  %9.1f  %s (%s)" $slack $end_name $start_name]
}

file mkdir $check_dir
set file [open $check_dir/hold_classes_${mode}_$corner.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {[llength $others] > 0} {
    puts "zambezi_pct:hold_classes $mode $corner [llength $others] endpoints with negative hold slack fall into no class"
    exit 1
}
