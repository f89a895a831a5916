source [file join [file dirname [info script]] backend_setup.tcl]

read_physical_views
read_db $::env(VIEWS_ODB)

# every layer the block uses is blocked whole, so nothing is routed across the block
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$top.lef

if {$::env(VIEWS_NETLIST) eq ""} {
    write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $::env(VIEWS_WORK)/netlist.v
}
