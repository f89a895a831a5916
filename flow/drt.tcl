source [file join [file dirname [info script]] backend_setup.tcl]

read_corners {ss ff}
read_physical_views
read_db $flow_dir/5_1_grt.odb
set ::clock_tree_built 1
read_flow_sdc
set_backend_rc
begin_report drt.txt

if {![grt::have_routes]} {
    error "5_1_grt.odb holds no global route"
}

# detailed route, signals held to M2 to M7 as in global route
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $flow_dir/reports/drt_violations.rpt \
    -droute_end_iter 64 -or_seed 1 -verbose 1
write_db $flow_dir/5_2_route_nofill.odb

# asap7 has no antenna rules and no diode cell, so a violation here cannot be repaired and stops the run
set antennas [check_antennas -report_file $flow_dir/reports/drt_antennas.txt]
backend_report drt.txt "antenna violations after detailed route $antennas"
if {$antennas > 0} {
    error "$antennas antenna violations"
}

# fill
# plain fillers only: decap cells added after routing can break spacing to the wires
# rows hold both thresholds, and a gap beside an slvt cell takes an slvt filler
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

set violations 0
if {[file exists $flow_dir/reports/drt_violations.rpt]} {
    set file [open $flow_dir/reports/drt_violations.rpt]
    set violations [regexp -all -line {^violation type} [read $file]]
    close $file
}
backend_report drt.txt "router violations $violations"

write_db $flow_dir/5_route.odb
