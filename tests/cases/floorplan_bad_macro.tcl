read_db $::env(FLOORPLAN_IN)

# the second upper line-buffer macro moved half a column west, into the channel of the first
set macro [[ord::get_db_block] findInst {u_line_buffer.g_macro\[6\].u_sram.u_macro}]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x - [[$macro getMaster] getWidth] / 2}] $y
$macro setPlacementStatus LOCKED

write_db $::env(FLOORPLAN_OUT)
