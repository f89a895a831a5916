# tester clocks
set capture_period 5000
create_clock -name core_clk -period $capture_period [get_ports core_clk]
create_clock -name ahb_hclk -period $capture_period [get_ports ahb_hclk]
set_clock_uncertainty -setup 150 [get_clocks {core_clk ahb_hclk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk ahb_hclk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the line buffer, consumer log and error source macros have a typical view only, so their delays get 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# capture holds test_mode high and scan_en low, so the group clock muxes pass core_clk and ahb_hclk
# and both resets bypass their synchronizers
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# core reset and scan ports
set test_budget [expr {0.4 * $capture_period}]
set core_test_inputs [get_ports {core_rst_n scan_in[*]}]
set_input_delay {*}$core_outside -max $test_budget $core_test_inputs
set_input_delay {*}$core_outside -min 0 $core_test_inputs
set_output_delay {*}$core_outside -max $test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# core_rst_n also reaches flip-flops of the fabric clock: the first stages of its two synchronizers there and, through
# the bypass of one of them, the AHB slave (core_port_reset). the tester moves it with no fixed phase to ahb_hclk, so
# it is also timed against ahb_hclk. each flip-flop behind it takes its hold check against the clock that captures it,
# and against the other clock, with which it has no fixed phase, only the bound of one capture period below
set_input_delay {*}$fabric_outside -max $test_budget -add_delay [get_ports core_rst_n]
set_input_delay {*}$fabric_outside -min 0 -add_delay [get_ports core_rst_n]
set_false_path -hold -from [get_clocks core_clk] -through [get_ports core_rst_n] -to [get_clocks ahb_hclk]
set_false_path -hold -from [get_clocks ahb_hclk] -through [get_ports core_rst_n] -to [get_clocks core_clk]

# the tester runs core_clk and ahb_hclk with no fixed phase. every path between them from a flip-flop ends in a first
# synchronizer stage (request, acknowledge) or carries request or read data that the handshake holds until its
# two-stage synchronizer has passed, so each wire is bounded to one capture period and its hold check is dropped
set_max_delay $capture_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
set_max_delay $capture_period -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
