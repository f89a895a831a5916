# the clock buffer of one line-buffer write clock pin made eight times slower on the late side
set macro_pin [get_pins {u_line_buffer.g_macro\[6\].u_sram.u_macro/wclk}]
set driver [get_pins -of_objects [get_nets -of_objects $macro_pin] -filter "direction==output"]
if {[llength $driver] != 1} {
    error "no single driver of [get_full_name $macro_pin]"
}
set_timing_derate -late 8.0 -cell_delay [get_cells -of_objects $driver]
