read_db $::env(FLOORPLAN_IN)

# core_clk moved to the east end of the south edge, under the line buffer
lassign [ord::get_die_area] die_lx die_ly die_ux
set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M5] getWidth]]
place_pin -pin_name core_clk -layer M5 -location [list [expr {$die_ux - 2.0}] $die_ly] \
    -pin_size [list $width 0.2] -force_to_die_boundary

write_db $::env(FLOORPLAN_OUT)
