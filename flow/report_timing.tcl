source [file join [file dirname [info script]] backend_setup.tcl]
source [file join [file dirname [info script]] clock_measure.tcl]

set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
read_corners [list $corner]
read_physical_views
read_db $flow_dir/6_final.odb
read_spef $flow_dir/6_final.spef
set ::clock_tree_built 1
# shift is read with the scan_en case at the scan flops and the group muxes (flow/shift_sdc.tcl)
source [file join [file dirname [info script]] shift_sdc.tcl]
if {$mode eq "shift"} {
    read_shift_sdc constraints/shift.sdc
} else {
    read_sdc constraints/$mode.sdc
}
set name timing_${mode}_$corner.txt
begin_report $name

backend_report $name [format "%s %s setup wns %.1f tns %.1f ps, hold wns %.1f tns %.1f ps" $mode $corner \
    [slack_ps max] [tns_ps max] [slack_ps min] [tns_ps min]]

# insertion and skew by tree
set arrivals [register_arrivals]
set members [tree_members]
if {$mode eq "shift"} {
    set trees $tree_clocks
} else {
    set trees {cam_low core_clk cam_high core_clk front core_clk back core_clk fabric ahb_hclk}
}
set low 1e9
set high -1e9
set early 1e9
set late -1e9
set means {}
dict for {tree clock} $trees {
    lassign [arrival_stats $arrivals $clock [dict get $members $tree] $corner] tree_low mean tree_high tree_early tree_late count
    backend_report $name [format "%s %s tree %-8s %-9s %4d flops: insertion min %.1f mean %.1f max %.1f, skew %.1f; with ocv %.1f to %.1f" \
        $mode $corner $tree $clock $count $tree_low $mean $tree_high [expr {$tree_high - $tree_low}] $tree_early $tree_late]
    if {$clock eq "ahb_hclk" || ($mode eq "shift" && $tree eq "fabric")} {
        continue
    }
    lappend means $mean
    set low [expr {min($low, $tree_low)}]
    set high [expr {max($high, $tree_high)}]
    set early [expr {min($early, $tree_early)}]
    set late [expr {max($late, $tree_late)}]
}
backend_report $name [format "%s %s core trees: mismatch of means %.1f, spread %.1f, spread with ocv %.1f ps" $mode $corner \
    [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}] [expr {$high - $low}] [expr {$late - $early}]]

# macro clock lead
# the macro clocks are stopped in shift
if {$mode ne "shift"} {
    foreach macro [macro_names] {
        backend_report $name [format "%s %s macro %s clock lead %.1f ps" $mode $corner $macro [macro_lead $macro core_clk $corner]]
    }
}

# clock pin slew
set worst 0.0
set worst_pin ""
foreach pin [clock_network_pins] {
    set slew [get_property [get_pins $pin] slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin $pin
    }
}
backend_report $name [format "%s %s worst clock slew %.1f ps at %s" $mode $corner $worst $worst_pin]

# electrical limits
backend_report $name [format "%s %s max slew violations %d, max capacitance violations %d" \
    $mode $corner [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# neither the Liberty views nor the constraints set a fanout limit, so the largest fanout is reported.
# sta::max_fanout_violation_count crashes without a limit
set fanout 0
set fanout_net ""
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {$loads > $fanout} {
        set fanout $loads
        set fanout_net [$net getName]
    }
}
backend_report $name [format "%s %s largest fanout %d on %s" $mode $corner $fanout $fanout_net]

# core_rst_n into the fabric clock's flip-flops in capture, by the clock of its input delay. the search goes to
# the capture clock, since with -from a clock find_timing_paths returned no path on a global-routed database
if {$mode eq "capture"} {
    foreach side {min max} check {hold setup} {
        foreach path [find_timing_paths -path_delay $side -through [get_ports core_rst_n] -to [get_clocks ahb_hclk] \
                -group_path_count 100 -endpoint_path_count 1] {
            backend_report $name [format "%s %s core_rst_n against %s, %s slack %.1f ps at %s" $mode $corner \
                [get_property [get_property $path startpoint_clock] full_name] $check [get_property $path slack] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
}

# worst paths, then the pins over a limit
set file [open $flow_dir/reports/$name a]
puts $file ""
close $file
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $flow_dir/reports/$name
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $flow_dir/reports/$name
report_check_types -max_slew -max_capacitance -violators -digits 1 >> $flow_dir/reports/$name
