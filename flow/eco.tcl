source [file join [file dirname [info script]] backend_setup.tcl]

read_corners {ss ff}
read_physical_views
read_db $flow_dir/5_route.odb
set ::clock_tree_built 1
read_flow_sdc
set_backend_rc
set_dont_use [get_lib_cells $::env(FLOW_DONT_USE)]
begin_report eco.txt
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# parasitics of the routed design
# read back from a spef so that both corners take them; nets that the repair changes are estimated from
# their placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/5_3_eco_routed.spef
read_spef $flow_dir/5_3_eco_routed.spef
backend_report eco.txt [format "routed: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f ps" \
    [slack_ps max] [tns_ps max] [slack_ps min] [tns_ps min]]

# pins, places and footprints before the repair
# the lvt and slvt cells of one function and size differ only in their threshold layers, so a swap of flavour
# keeps every pin and wire in place; the footprint is the master's name without its flavour
proc footprint {master} {
    return [regsub {_ASAP7_75t_(L|SL|R)$} [$master getName] {}]
}

proc net_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [footprint [$inst getMaster]] [$inst getLocation] [$inst getOrient]"
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}
set before [net_signatures]
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set footprints [$inst getName] [footprint [$inst getMaster]]
}

# repair
# the change is kept to tens of cells: setup by resizing alone, then one pass of hold repair with the delay
# cells under a bound of cells, so that only a few nets need new wires
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $::env(FLOW_ECO_SETUP_MARGIN_PS) -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -max_iterations $::env(FLOW_ECO_SETUP_MOVES) -verbose
backend_report eco.txt [format "setup repaired, changed nets estimated: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f ps" \
    [slack_ps max] [tns_ps max] [slack_ps min] [tns_ps min]]
set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
set percent [expr {100.0 * $::env(FLOW_ECO_HOLD_CELLS) / [llength [$block getInsts]]}]
if {[catch {repair_timing -hold -hold_margin $::env(FLOW_ECO_HOLD_MARGIN_PS) -max_buffer_percent $percent \
        -max_iterations 1 -verbose} message]} {
    backend_report eco.txt "hold repair stopped: $message"
}
set_dont_use $delay_cells
backend_report eco.txt [format "hold repaired, changed nets estimated: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f ps" \
    [slack_ps max] [tns_ps max] [slack_ps min] [tns_ps min]]

# legalization of the new and resized cells only
# every other cell is locked around the placer, so no routed cell moves and only the nets of the changed
# cells lose their wires
set locked {}
set moved 0
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    if {[dict exists $footprints $name] && [dict get $footprints $name] eq [footprint [$inst getMaster]]} {
        if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
            incr swapped
        }
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    } else {
        incr moved
    }
}
backend_report eco.txt "new and resized cells $moved, threshold swaps in place $swapped"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of the changed nets
set after [net_signatures]
set changed {}
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        lappend changed $name
    }
}
backend_report eco.txt "nets changed [llength $changed]"
foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -allow_congestion
detailed_route -output_drc $flow_dir/reports/eco_violations.rpt -droute_end_iter 64 -or_seed 1 -verbose 1

set antennas [check_antennas -report_file $flow_dir/reports/eco_antennas.txt]
backend_report eco.txt "antenna violations after the eco route $antennas"
if {$antennas > 0} {
    error "$antennas antenna violations"
}

# fill
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

set violations 0
if {[file exists $flow_dir/reports/eco_violations.rpt]} {
    set file [open $flow_dir/reports/eco_violations.rpt]
    set violations [regexp -all -line {^violation type} [read $file]]
    close $file
}
backend_report eco.txt "router violations $violations"

# the database is written before extraction, which drops the router's patches
write_db $flow_dir/5_3_eco.odb

# slack on the new wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/5_3_eco_final.spef
read_spef $flow_dir/5_3_eco_final.spef
backend_report eco.txt [format "after the eco route: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f ps" \
    [slack_ps max] [tns_ps max] [slack_ps min] [tns_ps min]]

if {$violations > 0} {
    error "$violations router violations after the eco route"
}
