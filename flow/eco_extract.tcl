source [file join [file dirname [info script]] backend_setup.tcl]

read_physical_views
read_db $::env(ECO_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
