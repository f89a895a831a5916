set platform $::env(FLOW_PLATFORM)
set flow_dir $::env(FLOW_DIR)
set top $::env(FLOW_TOP)
set_thread_count $::env(FLOW_THREADS)
source $platform/liberty_suppressions.tcl

# the flow's libraries are the slow corner; the others are the same groups from the platform
proc corner_libraries {corner} {
    set libraries {}
    foreach lib $::env(FLOW_CELL_LIBS) {
        if {$corner eq "ss"} {
            lappend libraries $lib
            continue
        }
        set name [string map [list _SS_ _[string toupper $corner]_] [file tail $lib]]
        set found [glob -nocomplain $::env(FLOW_PLATFORM)/lib/NLDM/$name $::env(FLOW_PLATFORM)/lib/NLDM/$name.gz]
        if {[llength $found] != 1} {
            error "no $corner view of [file tail $lib]"
        }
        lappend libraries [lindex $found 0]
    }
    # the macros have a typical view only, derated in the sdc
    return [concat $libraries $::env(FLOW_MACRO_LIBS)]
}

proc read_corners {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [corner_libraries $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_physical_views {} {
    set platform $::env(FLOW_PLATFORM)
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeregfile_32x46} {
        read_lef $platform/lef/$macro.lef
    }
}

proc read_flow_sdc {} {
    read_sdc $::env(FLOW_SDC)

    # test_mode and scan_en stay free in the flow sdc, so their paths also run through the select pins of
    # the group clock muxes into every clock pin of the trees. the select only switches with the clocks
    # stopped, so those arcs are disabled here, where they made repair_timing stall
    foreach pin {A2 B2} {
        set_disable_timing -from $pin -to Y [get_cells {u_clock_mux_*.u_clock_select}]
    }
}

proc set_backend_rc {} {
    source $::env(FLOW_PLATFORM)/setRC.tcl
    # capacitance per um of M2 to M7 as the extraction gives it on routed nets, 9 to 31% above the platform's
    # on all but M6. with the platform's figures the routed design read 40 ps worse in setup than its global
    # route (trial rc-1). the platform's resistances stay, since the routed nets' extra vias make up for the
    # lower metal resistance of the extraction
    set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 2.0105E-01
    set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.8355E-01
    set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 2.1258E-01
    set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.8661E-01
    set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 1.7697E-01
    set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.9264E-01
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
    # the platform estimates clock wires at 51 ohm/um, but the tree is routed on M5 and above at about 19
    set_wire_rc -clock -layer M5
}

proc backend_report {name text} {
    set file [open $::env(FLOW_DIR)/reports/$name a]
    puts $file $text
    close $file
    puts $text
}

proc begin_report {name} {
    file mkdir $::env(FLOW_DIR)/reports
    close [open $::env(FLOW_DIR)/reports/$name w]
}

proc cell_area {inst} {
    set master [$inst getMaster]
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

proc slack_ps {side} {
    return [expr {[sta::worst_slack_cmd $side] * 1e12}]
}

proc tns_ps {side} {
    return [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
}
