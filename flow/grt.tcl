source [file join [file dirname [info script]] backend_setup.tcl]

read_corners {ss ff}
read_physical_views
read_db $flow_dir/4_cts.odb
set ::clock_tree_built 1
read_flow_sdc
set_backend_rc
set_dont_use [get_lib_cells $::env(FLOW_DONT_USE)]
begin_report grt.txt

# signals on M2 to M7, pins on M1; M8 and M9 carry the supplies only
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set congestion $flow_dir/reports/congestion.rpt

pin_access
global_route -congestion_report_file $congestion -allow_congestion -verbose
estimate_parasitics -global_routing
backend_report grt.txt [format "global route: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f ps" \
    [slack_ps max] [tns_ps max] [slack_ps min] [tns_ps min]]

# repair on global route parasitics
# scan inputs read up to 365 ps of slew on the routed design against the 320 ps limit, where global
# route parasitics had them under it (run signoff-3), so slew is repaired with a margin of 20%
repair_design -slew_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion -allow_congestion
check_placement -verbose

estimate_parasitics -global_routing
backend_report grt.txt [format "after repair_design: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f ps" \
    [slack_ps max] [tns_ps max] [slack_ps min] [tns_ps min]]

# timing repair on global route parasitics
# setup is repaired with a margin for the rest of the difference between global route and the routed
# design. hold is repaired in a session of its own (grt_hold.tcl)
repair_timing -setup -setup_margin $::env(FLOW_GRT_SETUP_MARGIN_PS) -repair_tns 100 -verbose
backend_report grt.txt [format "setup repaired: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f ps" \
    [slack_ps max] [tns_ps max] [slack_ps min] [tns_ps min]]

# the setup repair takes about an hour here, so its result is kept for a restart of the hold repair
write_db $flow_dir/5_1_grt_setup.odb
