# shift constraints for sessions that time the shift mode as sign-off does
# with SE held at 1 OpenSTA passes no rising edge through the clock gates, so their flops would lose their clocks.
# the scan_en case at the port is therefore replaced by the same case at the scan flops and the group muxes before
# the constraints are read, not after: the port budgets are measured on the tree while the file is read, and with
# the port case in force they left out every gated flop. the budget of group 3 then read 10.6 ps later than
# sign-off's, and the hold eco missed scan_in[0] to u_ahb_regs.req_addr[2]/SI at FF by that much (run signoff-18)
proc read_shift_sdc {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set line {set_case_analysis 1 [get_ports scan_en]}
    set start [string first $line $text]
    if {$start < 0 || [string first $line $text [expr {$start + 1}]] >= 0} {
        error "$path does not hold the line '$line' exactly once"
    }
    set cases [join [list \
        {set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == SE"]} \
        {set_case_analysis 0 [get_pins -of_objects [get_cells {u_clock_mux_*.u_clock_select}] -filter "name == A2"]} \
        {set_case_analysis 1 [get_pins -of_objects [get_cells {u_clock_mux_*.u_clock_select}] -filter "name == B2"]}] \
        "\n"]
    set text [string replace $text $start [expr {$start + [string length $line] - 1}] $cases]
    set copy [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] shift_[pid].sdc]
    set file [open $copy w]
    puts -nonewline $file $text
    close $file
    read_sdc $copy
    file delete $copy
}
