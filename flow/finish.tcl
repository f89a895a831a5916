source [file join [file dirname [info script]] backend_setup.tcl]

read_physical_views
read_db $flow_dir/5_4_trim.odb

# net names
# synthesis names the constant net of the tied-low scan outputs after scan_out[0], and the chain stitch then
# moves that port to a net of its own. a netlist written with both names reads as one net, so a net that
# carries a port's name without that port is renamed
set block [ord::get_db_block]
foreach net [$block getNets] {
    set name [$net getName]
    set port [$block findBTerm $name]
    if {$port ne "NULL" && [$port getNet] ne $net} {
        set new_name "[string map {[ _ ] _} $name]_stranded"
        $net rename $new_name
        puts "renamed net $name to $new_name"
    }
}

# views
# the database and the def are written before extraction, which drops the router's patches
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $flow_dir/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
