# functional clocks
set core_period 1176
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

set fabric_period 2000
create_clock -name ahb_hclk -period $fabric_period [get_ports ahb_hclk]
set_clock_uncertainty -setup 60 [get_clocks ahb_hclk]
set_clock_uncertainty -hold 10 [get_clocks ahb_hclk]

# shift clocks
set shift_period 5000
create_clock -name scan_clk0 -period $shift_period -waveform {0 2500} [get_ports scan_clk0]
create_clock -name scan_clk1 -period $shift_period -waveform {275 2775} [get_ports scan_clk1]
create_clock -name scan_clk2 -period $shift_period -waveform {550 3050} [get_ports scan_clk2]
create_clock -name scan_clk3 -period $shift_period -waveform {825 3325} [get_ports scan_clk3]
set shift_clocks [get_clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]
set_clock_uncertainty -setup 150 $shift_clocks
set_clock_uncertainty -hold 10 $shift_clocks

# the group clock muxes pass either the functional clocks or the scan clocks, never both
set_clock_groups -physically_exclusive -group [get_clocks {core_clk ahb_hclk}] -group $shift_clocks

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the line buffer, consumer log and error source macros have a typical view only, so their delays get 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival ahb_hclk]

# read return
set rr_inputs [get_ports {rr_valid rr_data[*] rr_poison[*] rr_tag[*]}]
set_input_delay {*}$core_outside -max 645 $rr_inputs
set_input_delay {*}$core_outside -min 0 $rr_inputs
set_output_delay {*}$core_outside -max 645 [get_ports rr_ready]
set_output_delay {*}$core_outside -min 0 [get_ports rr_ready]

# writeback and snoop data
set wb_inputs [get_ports {wb_valid wb_data[*] wb_be[*] wb_poison[*] wb_addr[*] wb_id[*]}]
set_input_delay {*}$core_outside -max 530 $wb_inputs
set_input_delay {*}$core_outside -min 0 $wb_inputs
set_output_delay {*}$core_outside -max 530 [get_ports wb_ready]
set_output_delay {*}$core_outside -min 0 [get_ports wb_ready]

# allocation
set alloc_inputs [get_ports {alloc_valid alloc_addr[*] alloc_tag[*] alloc_id[*] alloc_expect[*]}]
set_input_delay {*}$core_outside -max 420 $alloc_inputs
set_input_delay {*}$core_outside -min 0 $alloc_inputs
set_output_delay {*}$core_outside -max 420 [get_ports alloc_credit]
set_output_delay {*}$core_outside -min 0 [get_ports alloc_credit]

# response and viral
set rsp_outputs [get_ports {rsp_valid rsp_data[*] rsp_poison[*] rsp_viral rsp_id[*]}]
set_output_delay {*}$core_outside -max 530 $rsp_outputs
set_output_delay {*}$core_outside -min 0 $rsp_outputs
set_output_delay {*}$core_outside -max 645 [get_ports viral]
set_output_delay {*}$core_outside -min 0 [get_ports viral]

# ahb-lite slave
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric_outside -max 1000 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1000 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# core reset and test controls
# test_mode and scan_en stay free here, so the shift paths behind them get hold repair, and core_rst_n is
# timed as the synchronous reset that test mode makes of it. all three only switch under the tester's
# 5 ns clock, so they take its 40% budget against scan_clk0, which also keeps them out of the 1176 ps
# core paths that the exclusive clock groups leave untimed
set core_test_inputs [get_ports {core_rst_n test_mode scan_en}]
set_input_delay {*}[at_mean_arrival scan_clk0] -max [expr {0.4 * $shift_period}] $core_test_inputs
set_input_delay {*}[at_mean_arrival scan_clk0] -min 0 $core_test_inputs
# in capture core_rst_n also reaches flip-flops of the fabric clock, the AHB slave's among them through the bypass of
# its fabric-side synchronizer (core_port_reset). the tester moves it with no fixed phase to ahb_hclk, so its hold into
# them is also taken against ahb_hclk, as in capture, for hold repair to see it, and the core clock's flip-flops are
# left to the other budgets. setup keeps the budget against scan_clk0, since this file's ahb_hclk is not the tester's
set_input_delay {*}$fabric_outside -min 0 -add_delay [get_ports core_rst_n]
set_false_path -hold -from [get_clocks ahb_hclk] -through [get_ports core_rst_n] -to [get_clocks core_clk]

# scan chain ends
set scan_budget [expr {0.4 * $shift_period}]
set_input_delay {*}[at_mean_arrival scan_clk3] -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival scan_clk3] -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}[at_mean_arrival scan_clk0] -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival scan_clk0] -min 0 [get_ports {scan_out[*]}]

# ports in the other modes
# the scan ports are also timed against core_clk in func, and the interface ports against their group's scan
# clock in shift. those budgets are added here so that hold repair sees them: the scan inputs missed hold by
# up to 54.5 ps in func and ahb_hwdata by 28.5 ps in shift, where only one budget was given (run signoff-11)
set core_test_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core_outside -max $core_test_budget -add_delay [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 -add_delay [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max $core_test_budget -add_delay [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 -add_delay [get_ports {scan_out[*]}]

set front_shift_outside [at_mean_arrival scan_clk2]
set front_inputs [get_ports {rr_valid rr_data[*] rr_poison[*] rr_tag[*] wb_valid wb_data[*] wb_be[*] wb_poison[*]
    wb_addr[*] wb_id[*] alloc_valid alloc_addr[*] alloc_tag[*] alloc_id[*] alloc_expect[*]}]
set front_outputs [get_ports {rr_ready wb_ready alloc_credit}]
set_input_delay {*}$front_shift_outside -max $scan_budget -add_delay $front_inputs
set_input_delay {*}$front_shift_outside -min 0 -add_delay $front_inputs
set_output_delay {*}$front_shift_outside -max $scan_budget -add_delay $front_outputs
set_output_delay {*}$front_shift_outside -min 0 -add_delay $front_outputs

set back_shift_outside [at_mean_arrival scan_clk3]
set_input_delay {*}$back_shift_outside -max $scan_budget -add_delay $ahb_inputs
set_input_delay {*}$back_shift_outside -min 0 -add_delay $ahb_inputs
set back_outputs [get_ports {rsp_valid rsp_data[*] rsp_poison[*] rsp_viral rsp_id[*] viral}]
set_output_delay {*}$back_shift_outside -max $scan_budget -add_delay $back_outputs
set_output_delay {*}$back_shift_outside -min 0 -add_delay $back_outputs
set_output_delay {*}$back_shift_outside -max $scan_budget -add_delay $ahb_outputs
set_output_delay {*}$back_shift_outside -min 0 -add_delay $ahb_outputs

# core and fabric clocks are asynchronous. every path between them ends in a first synchronizer stage (request,
# acknowledge, core reset) or carries request or read data that the handshake holds until its two-stage
# synchronizer has passed, so each wire is bounded to one core period and its hold check is dropped
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks core_clk]

# in shift every scan flop loads its scan input and the chains pass only from a later group to an earlier one,
# so paths from an earlier group to a later one are taken at the next cycle's edge, not across the stagger
set_multicycle_path 2 -setup -from [get_clocks scan_clk0] -to [get_clocks {scan_clk1 scan_clk2 scan_clk3}]
set_multicycle_path 1 -hold -from [get_clocks scan_clk0] -to [get_clocks {scan_clk1 scan_clk2 scan_clk3}]
set_multicycle_path 2 -setup -from [get_clocks scan_clk1] -to [get_clocks {scan_clk2 scan_clk3}]
set_multicycle_path 1 -hold -from [get_clocks scan_clk1] -to [get_clocks {scan_clk2 scan_clk3}]
set_multicycle_path 2 -setup -from [get_clocks scan_clk2] -to [get_clocks scan_clk3]
set_multicycle_path 1 -hold -from [get_clocks scan_clk2] -to [get_clocks scan_clk3]
