source [file dirname [info script]]/timing_views.tcl

set mode $::env(OWNCHECK_MODE)
if {$mode ni {func capture}} {
    error "mode $mode is not func or capture"
}
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
set parasitics [load_parasitics]
# a test case can alter the timing here, to see the report fail on a bad design
if {[info exists ::env(OWNCHECK_CASE)] && $::env(OWNCHECK_CASE) ne ""} {
    source $::env(OWNCHECK_CASE)
}
source [file dirname [info script]]/clock_groups.tcl
sta::worst_slack_cmd max

set lines [list "clocks in $mode at $corner on $database, parasitics $parasitics" ""]
lappend lines [format "%-22s %-9s %6s %11s %11s %9s" tree clock flops "early min" "late max" skew]

# insertion and skew of each tree, as latency from the clock port
foreach mux [lsort [dict keys $group_of_mux]] {
    set names [dict keys [dict filter $mux_of_flop value $mux]]
    if {[llength $names] == 0} {
        error "no flops on $mux"
    }
    set low {}
    set high {}
    set late_low {}
    set tree_clocks {}
    foreach name $names {
        lassign [rise_arrival $name/CLK] early late sources
        lappend tree_clocks {*}$sources
        if {$low eq "" || $early < $low} {
            set low $early
        }
        if {$high eq "" || $late > $high} {
            set high $late
        }
        if {$late_low eq "" || $late < $late_low} {
            set late_low $late
        }
    }
    set tree_clocks [lsort -unique $tree_clocks]
    if {[llength $tree_clocks] != 1} {
        error "$mux carries [join $tree_clocks {, }]"
    }
    set edge [expr {[[sta::find_clock $tree_clocks] time rise] * 1e12}]
    lappend lines [format "%-22s %-9s %6d %11.1f %11.1f %9.1f" [regsub {^u_clock_mux_(\w+)\.u_clock_select$} $mux {\1}] \
        $tree_clocks [llength $names] [expr {$low - $edge}] [expr {$high - $edge}] [expr {$high - $late_low}]]
}
lappend lines "" "skew is the spread of late arrivals, and both insertion columns include the 5% derates" ""

# lead of each macro clock pin over the registers that drive its inputs
set inputs_of_clock {
    rclk {raddr_in* ren_in}
    wclk {waddr_in* wdata_in* wmask_in* wen_in}
}
# at least -110 ps at FF, so that no macro input needs more than two delay cells for its hold (specification,
# Floorplan section)
set lead_min -110.0
set macro_pins 0
set short_leads 0
set worst_lead {}
lappend lines [format "%-44s %-5s %9s %9s %9s  %s" macro pin "pin late" registers lead "nearest register"]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    foreach {clock_pin patterns} $inputs_of_clock {
        set macro_late [lindex [rise_arrival $name/$clock_pin] 1]
        set input_pins {}
        foreach pin [get_pins -of_objects [get_cells $name]] {
            foreach pattern $patterns {
                if {[string match $pattern [get_property $pin lib_pin_name]]} {
                    lappend input_pins $pin
                }
            }
        }
        if {[llength $input_pins] == 0} {
            error "$name has none of [join $patterns {, }]"
        }
        set lead {}
        set nearest {}
        set count 0
        foreach start [get_fanin -to $input_pins -startpoints_only -flat] {
            if {[get_property $start is_port] || [get_property $start is_register_clock] != 1} {
                continue
            }
            set start_name [get_full_name $start]
            incr count
            set register_early [lindex [rise_arrival $start_name] 0]
            set margin [expr {$register_early - $macro_late}]
            if {$lead eq "" || $margin < $lead} {
                set lead $margin
                set nearest [file dirname $start_name]
            }
        }
        if {$count == 0} {
            error "no register drives $name/$clock_pin inputs"
        }
        lappend lines [format "%-44s %-5s %9.1f %9d %9.1f  %s" $name $clock_pin $macro_late $count $lead $nearest]
        incr macro_pins
        if {$lead < $lead_min} {
            incr short_leads
        }
        if {$worst_lead eq "" || $lead < [lindex $worst_lead 0]} {
            set worst_lead [list $lead $name/$clock_pin $nearest]
        }
    }
}
lappend lines "" "lead is the register's early arrival less the macro pin's late arrival, at least $lead_min ps at FF"

set misses {}
if {$macro_pins == 0} {
    error "no macro clock pins found"
}
if {$corner eq "FF" && $short_leads > 0} {
    lassign $worst_lead lead pin register
    lappend misses [format "%s %s %d of %d macro clock pins lead their registers by under %.0f ps, worst %.1f ps at %s over %s" \
        $mode $corner $short_leads $macro_pins $lead_min $lead $pin $register]
}

lappend lines "" [expr {[llength $misses] == 0 ? "clock report $mode $corner: pass" : "clock report $mode $corner: FAIL"}]
set file [open $check_dir/clock_report_${mode}_$corner.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
foreach miss $misses {
    puts "zambezi_pct:clock_report $miss"
}
if {[llength $misses] > 0} {
    exit 1
}
