source [file join [file dirname [info script]] backend_setup.tcl]
source [file join [file dirname [info script]] hold_mend.tcl]

read_corners {ss ff}
read_physical_views
read_db $flow_dir/5_1_grt_setup.odb
set ::clock_tree_built 1
read_flow_sdc
set_backend_rc
set_dont_use [get_lib_cells $::env(FLOW_DONT_USE)]
begin_report grt_hold.txt
set_routing_layers -signal M2-M7 -clock M4-M7
set congestion $flow_dir/reports/congestion.rpt

if {![grt::have_routes]} {
    error "5_1_grt_setup.odb holds no global route"
}
estimate_parasitics -global_routing
backend_report grt_hold.txt [format "setup repaired: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f ps" \
    [slack_ps max] [tns_ps max] [slack_ps min] [tns_ps min]]

# delay cells first, as after the tree, then plain buffers for the endpoints with little setup slack.
# the repair visits every endpoint within the margin in one pass, worst first, and updates the global route
# parasitics after each, so a pass over the 4,374 endpoints of run signoff-10 would have taken about four
# hours. neither -max_passes nor -max_iterations ends a pass early; the buffer bound does, so each repair
# gets a small one and the mends below take what is left
set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
# both passes keep the setup margin of the repair before them: without it the delay cells took setup from
# +30.7 to +3.9 ps on global route, and the routed design missed setup by 38.8 ps (run signoff-11)
if {[catch {repair_timing -hold -hold_margin $::env(FLOW_GRT_HOLD_MARGIN_PS) -setup_margin $::env(FLOW_GRT_SETUP_MARGIN_PS) \
        -max_buffer_percent $::env(FLOW_GRT_HOLD_BUFFER_PCT) -max_passes 1 -verbose} message]} {
    backend_report grt_hold.txt "hold repair with delay cells stopped: $message"
}
set_dont_use $delay_cells
backend_report grt_hold.txt [format "delay cells: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f ps" \
    [slack_ps max] [tns_ps max] [slack_ps min] [tns_ps min]]
if {[catch {repair_timing -hold -hold_margin $::env(FLOW_GRT_HOLD_MARGIN_PS) -setup_margin $::env(FLOW_GRT_SETUP_MARGIN_PS) \
        -max_buffer_percent $::env(FLOW_GRT_BUFFER_PCT) -max_passes 1 -verbose} message]} {
    backend_report grt_hold.txt "hold repair stopped: $message"
}
backend_report grt_hold.txt [format "hold repaired: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f ps" \
    [slack_ps max] [tns_ps max] [slack_ps min] [tns_ps min]]
# the mends come ahead of the incremental route: inside it, every new buffer routed the dirty nets again
# and the first round ran over 20 minutes (run signoff-5). the placer's rows are already set up by the
# legalization after repair_design, which insert_buffer at a single pin needs
backend_report grt_hold.txt "hold mends [mend_hold hold_mend_grt 100 8 2000]"
global_route -start_incremental
detailed_placement
file delete -force $congestion
global_route -end_incremental -congestion_report_file $congestion -allow_congestion
check_placement -verbose

estimate_parasitics -global_routing
backend_report grt_hold.txt [format "after timing repair: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f ps" \
    [slack_ps max] [tns_ps max] [slack_ps min] [tns_ps min]]

# overflow
# global_route is run with -allow_congestion so that the markers reach the report; any overflow stops here
# the report is written only where an edge overflows, as xml markers or as 'violation type:' entries
# (the second was missed until run signoff-6), so a report that holds neither is unreadable
set markers 0
if {[file exists $congestion]} {
    set file [open $congestion]
    set text [read $file]
    close $file
    set markers [expr {[regexp -all {<category } $text] + [regexp -all -line {^violation type:} $text]}]
    if {$markers == 0 && [string trim $text] ne ""} {
        error "cannot read the congestion report $congestion"
    }
}
backend_report grt_hold.txt "congestion markers $markers"

set antennas [check_antennas -report_file $flow_dir/reports/grt_antennas.txt]
backend_report grt_hold.txt "antenna violations after global route $antennas"

write_db $flow_dir/5_1_grt.odb
if {$markers > 0} {
    error "global route left $markers overflowed edges, see $congestion"
}
