source [file join [file dirname [info script]] backend_setup.tcl]

set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
read_corners [list $corner]
read_physical_views
read_db $::env(ECO_DB)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
# shift is read with the scan_en case at the scan flops and the group muxes (flow/shift_sdc.tcl)
source [file join [file dirname [info script]] shift_sdc.tcl]
if {$mode eq "shift"} {
    read_shift_sdc constraints/shift.sdc
} else {
    read_sdc constraints/$mode.sdc
}

# endpoint slacks
# every endpoint with its worst hold and setup slack in ps, inf where the mode leaves that check out. a setup
# slack counts even where the mode has no hold check: func times scan_in[0] to u_ahb_regs.req_addr[2]/SI only
# in setup (a crossing into ahb_hclk under a max delay), and with the endpoint left out there the eco took its
# setup room from shift, put a 250 ps chain in front of it for shift hold, and sign-off read -19.1 ps of
# setup at ss (run signoff-20)
proc slack_ps {value} {
    if {$value eq "INF" || abs($value) > 1e6} {
        return inf
    }
    return [format %.2f $value]
}
set file [open $::env(ECO_OUT) w]
set endpoints 0
foreach pin [sta::endpoints] {
    set hold [slack_ps [get_property $pin slack_min]]
    set setup [slack_ps [get_property $pin slack_max]]
    if {$hold eq "inf" && $setup eq "inf"} {
        continue
    }
    puts $file "endpoint [get_full_name $pin] $hold $setup"
    incr endpoints
}

# register clock pins near the slew limit, which holds at the typical corner
if {$corner eq "tt"} {
    foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
        if {[string match fakeregfile_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew > $::env(FLOW_ECO_CLOCK_SLEW_PS)} {
            puts $file [format "clock_slew %s %.2f" [get_full_name $pin] $slew]
        }
    }
}

# pins near the slew limit, which is the same in every mode and binds at the slow corner
# register clock pins have their own limit above, and constant nets from tie cells are not timed by sign-off.
# clock pins ahead of the registers count here: run signoff-19 met the fabric mux's ahb_hclk input at 359 ps
# at the end of 223 um of wire from its port
if {$corner eq "ss" && $mode eq "func"} {
    foreach pin [get_pins -hierarchical * -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        if {$slew eq "INF" || $slew <= $::env(FLOW_ECO_SLEW_PS)} {
            continue
        }
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq "" && [get_ports -quiet -of_objects $net] eq ""} {
            continue
        }
        if {$driver ne "" && [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
            continue
        }
        puts $file [format "slew %s %.2f %s" [get_full_name $pin] $slew \
            [expr {[llength [get_property $pin clocks]] > 0 ? "clock" : "signal"}]]
    }
}

# delays of the cells that the eco inserts
# per master on the layout, the lower quartile of its faster arc and the upper quartile of its slower one, over
# the hold cells of that master (named hold*), which drive a pin or the next cell of a chain as the eco's cells
# do. over every BUFx2 the port and placement buffers, with their long nets, set the upper quartile at 57.4 ps
# at ss against 24.0 ps at ff, and eight endpoints that needed up to 4.8 ps at ff found no chain inside their
# setup room (run signoff-15). a master with fewer than 20 hold cells is measured over all its cells
foreach master {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L} {
    set early {}
    set late {}
    set cells [get_cells -quiet -filter "ref_name == $master"]
    set hold_cells [lsearch -all -inline -glob [lmap inst $cells {get_full_name $inst}] hold*]
    if {[llength $hold_cells] >= 20} {
        set cells [get_cells $hold_cells]
    }
    foreach inst $cells {
        set name [get_full_name $inst]
        set input [get_pins $name/A]
        set output [get_pins $name/Y]
        set arrivals {}
        foreach edge {min_rise min_fall max_rise max_fall} {
            lappend arrivals [get_property $input arrival_$edge] [get_property $output arrival_$edge]
        }
        if {[lsearch -regexp $arrivals {(?i)inf}] >= 0} {
            continue
        }
        lassign $arrivals in_min_rise out_min_rise in_min_fall out_min_fall in_max_rise out_max_rise in_max_fall out_max_fall
        lappend early [expr {min($out_min_rise - $in_min_rise, $out_min_fall - $in_min_fall)}]
        lappend late [expr {max($out_max_rise - $in_max_rise, $out_max_fall - $in_max_fall)}]
    }
    set count [llength $early]
    if {$count > 0} {
        set early [lsort -real $early]
        set late [lsort -real $late]
        puts $file [format "delay %s %.2f %.2f %d" $master [lindex $early [expr {$count / 4}]] \
            [lindex $late [expr {(3 * $count) / 4}]] $count]
    }
}
close $file
puts "$mode $corner: $endpoints endpoints"
