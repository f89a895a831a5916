source [file dirname [info script]]/timing_views.tcl

set bumps $::env(OWNCHECK_BUMPS)
set power_report $::env(OWNCHECK_POWER_REPORT)
foreach path [list $bumps $power_report] {
    if {![file exists $path]} {
        error "$path is missing"
    }
}

# the macros' specified power in mW, each master's; empty keeps the power that the report gives them
set macro_mw {}
foreach item [split $::env(OWNCHECK_MACRO_MW) ,] {
    if {[string trim $item] eq ""} {
        continue
    }
    if {![regexp {^(\w+)=([0-9.]+)$} [string trim $item] -> master value]} {
        error "cannot read '$item' in OWNCHECK_MACRO_MW"
    }
    dict set macro_mw $master $value
}

# the platform gives M8 and M9 no resistance, which stops the grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1

# instance power of the workload
# with no clock and no activity the views give leakage alone, and analyze_power_grid adds a power set on an
# instance to that, so each instance is set to its power in the sign-off report less its leakage here
set_power_activity -global -density 0 -duty 0.5
set scene [sta::cmd_scene]
set file [open $power_report r]
set header [gets $file]
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "$power_report does not start with the columns instance, cell, internal_w, switching_w, leakage_w, total_w"
}
set total_power 0.0
set instances 0
set macros 0
set seen {}
while {[gets $file line] >= 0} {
    set fields [split $line \t]
    lassign $fields name master internal switching leakage total
    if {[llength $fields] != 6 || ![string is double -strict $total]} {
        error "$power_report: cannot read '$line'"
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
    }
    set cell [get_cells -quiet $name]
    if {$cell eq ""} {
        error "$power_report names $name, which $database does not hold"
    }
    if {[get_property $cell ref_name] ne $master} {
        error "$power_report gives $name as $master, $database as [get_property $cell ref_name]"
    }
    if {[dict exists $macro_mw $master]} {
        set total [expr {[dict get $macro_mw $master] * 1e-3}]
        incr macros
    }
    set own [lindex [sta::instance_power $cell $scene] 3]
    set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $cell] getName] -power [expr {$total - $own}]
    set total_power [expr {$total_power + $total}]
    dict set seen [get_full_name $cell] 1
    incr instances
}
close $file

# every instance that draws power must be in the report
set powered 0
foreach inst [$block getInsts] {
    if {![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
        incr powered
    }
}
if {[dict size $seen] != $instances || $instances != $powered} {
    error "$power_report names [dict size $seen] instances in $instances lines, $database holds $powered"
}
if {[dict size $macro_mw] > 0 && $macros == 0} {
    error "no macro of $database is named in OWNCHECK_MACRO_MW"
}

# feed points at the bump pads
set conditions [[[sta::find_liberty_cell BUFx2_ASAP7_75t_L] liberty_library] default_operating_conditions]
if {$conditions eq "NULL"} {
    error "the $corner cell library states no operating voltage"
}
set supply [$conditions voltage]
set lines [list "functional ir drop at $corner on $database" \
    "instance power from $power_report, $instances instances, [expr {[dict size $macro_mw] > 0 ? "$macros macros at their specified power ($::env(OWNCHECK_MACRO_MW) mW)" : "macros as the report gives them"}]" \
    "feed points from $bumps, supply [format %.3f $supply] V" \
    [format "power %.2f mW" [expr {1e3 * $total_power}]] ""]
lappend lines [format "%-5s %12s %12s %10s %8s  %s" rail "feed points" "worst mV" "drop %" limit "worst instance"]

set drop_max_pct 2.4
set misses {}
foreach net {VDD VSS} {
    set file [open $bumps r]
    set header [gets $file]
    if {$header ne "net,layer,x,y,bump_x,bump_y"} {
        error "$bumps does not start with net,layer,x,y,bump_x,bump_y"
    }
    set sources $check_dir/func_ir_$net.vsrc
    set out [open $sources w]
    set points 0
    while {[gets $file line] >= 0} {
        lassign [split $line ,] point_net layer x y
        if {$point_net ne $net} {
            continue
        }
        if {$layer ne "M9" || ![string is double -strict $x] || ![string is double -strict $y]} {
            error "$bumps: cannot read '$line'"
        }
        puts $out "$x,$y,0.2,[expr {$net eq "VDD" ? $supply : 0.0}]"
        incr points
    }
    close $file
    close $out
    if {$points == 0} {
        error "$bumps has no feed point of $net"
    }

    set voltages $check_dir/func_ir_$net.voltages
    file delete $voltages
    analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages
    if {![file exists $voltages]} {
        error "analyze_power_grid wrote no voltages for $net"
    }

    # worst drop over every instance, against the rail's own voltage
    set worst {}
    set file [open $voltages r]
    while {[gets $file line] >= 0} {
        set fields [split $line ,]
        set voltage [string trim [lindex $fields end]]
        if {![string is double -strict $voltage]} {
            continue
        }
        set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
        if {$worst eq "" || $drop > $worst} {
            set worst $drop
            set where [string trim [lindex $fields 0]]
        }
    }
    close $file
    if {$worst eq ""} {
        error "$voltages holds no instance voltage"
    }
    set pct [expr {100.0 * $worst / $supply}]
    lappend lines [format "%-5s %12d %12.2f %10.2f %8.1f  %s" $net $points [expr {1e3 * $worst}] $pct $drop_max_pct $where]
    if {$pct > $drop_max_pct} {
        lappend misses [format "%s drops %.2f%% (%.1f mV) in the functional workload, over %.1f%%" \
            $net $pct [expr {1e3 * $worst}] $drop_max_pct]
    }
}

lappend lines "" [expr {[llength $misses] == 0 ? "func ir: pass" : "func ir: FAIL"}]
set file [open $check_dir/func_ir.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
foreach miss $misses {
    puts "zambezi_pct:func_ir $miss"
}
if {[llength $misses] > 0} {
    exit 1
}
