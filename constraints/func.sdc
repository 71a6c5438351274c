# times in ps, loads in fF

# core_clk, at 709 ps unless a faster grade gives its period in ps as
# CORE_CLK_PERIOD, a Tcl or environment variable
if {[info exists ::CORE_CLK_PERIOD]} {
    set core_period $::CORE_CLK_PERIOD
} elseif {[info exists ::env(CORE_CLK_PERIOD)] && $::env(CORE_CLK_PERIOD) ne ""} {
    set core_period $::env(CORE_CLK_PERIOD)
} else {
    set core_period 709
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# chan_clk
create_clock -name chan_clk -period 1250 [get_ports chan_clk]
set_clock_uncertainty -setup 35 [get_clocks chan_clk]
set_clock_uncertainty -hold 8 [get_clocks chan_clk]

# host_clk
create_clock -name host_clk -period 1000 [get_ports host_clk]
set_clock_uncertainty -setup 30 [get_clocks host_clk]
set_clock_uncertainty -hold 8 [get_clocks host_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# the test clock muxes pass the functional clocks
set_case_analysis 0 [get_ports test_mode]
# scan flops and clock gates take their functional inputs
set_case_analysis 0 [get_ports scan_en]
# scan_clk is held low outside test, and test_mode already shuts it out of every mux
set_case_analysis 0 [get_ports scan_clk]
# scan_in is held low outside test, and with scan_en low no flop takes it
set_case_analysis 0 [get_ports {scan_in[*]}]

# variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# the macros have typical views only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64 */fakeregfile_128x64}]

# drivers and loads (scan_out stays low in this mode)
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {return_ready host_ready request_valid request_data[*] program_valid program_data[*] program_kind[*] program_last}]

source /opt/signoff/sdc.tcl

# read-return ingress, west
set chan_outside [at_mean_arrival chan_clk]
set return_inputs [get_ports {return_valid return_data[*] return_tag[*] return_last}]
set_input_delay {*}$chan_outside -max 500 $return_inputs
set_input_delay {*}$chan_outside -min 0 $return_inputs
set_output_delay {*}$chan_outside -max 500 [get_ports return_ready]
set_output_delay {*}$chan_outside -min 0 [get_ports return_ready]

# host ingress, west
set host_outside [at_mean_arrival host_clk]
set host_inputs [get_ports {host_valid host_data[*] host_last}]
set_input_delay {*}$host_outside -max 450 $host_inputs
set_input_delay {*}$host_outside -min 0 $host_inputs
set_output_delay {*}$host_outside -max 450 [get_ports host_ready]
set_output_delay {*}$host_outside -min 0 [get_ports host_ready]

# read requests, west
set core_outside [at_mean_arrival core_clk]
set request_outputs [get_ports {request_valid request_data[*]}]
set_input_delay {*}$core_outside -max 300 [get_ports request_ready]
set_input_delay {*}$core_outside -min 0 [get_ports request_ready]
set_output_delay {*}$core_outside -max 300 $request_outputs
set_output_delay {*}$core_outside -min 0 $request_outputs

# program stream and credits, east
set program_outputs [get_ports {program_valid program_data[*] program_kind[*] program_last}]
set_input_delay {*}$core_outside -max 280 [get_ports program_credit]
set_input_delay {*}$core_outside -min 0 [get_ports program_credit]
set_output_delay {*}$core_outside -max 320 $program_outputs
set_output_delay {*}$core_outside -min 0 $program_outputs

# resets, each reaching its own domain's synchronizer and, raw, that domain's ready output
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock chan_clk 0 [get_ports chan_rst_n]
set_input_delay -clock host_clk 0 [get_ports host_rst_n]
# core_rst_n is asynchronous, so it is bounded at the core_clk period and its synchronizer takes the release
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# chan_rst_n is asynchronous, so it is bounded at the chan_clk period and its synchronizer takes the release
set_max_delay -ignore_clock_latency 1250 -from [get_ports chan_rst_n]
# host_rst_n is asynchronous, so it is bounded at the host_clk period and its synchronizer takes the release
set_max_delay -ignore_clock_latency 1000 -from [get_ports host_rst_n]
# the resets are asynchronous, so no hold or removal relation holds
set_false_path -hold -from [get_ports {core_rst_n chan_rst_n host_rst_n}]

# crossings between chan_clk and core_clk pass Gray pointers, reset states and qualified tags through synchronizers
set_max_delay -ignore_clock_latency $core_period -from [get_clocks chan_clk] -to [get_clocks core_clk]
# chan_clk and core_clk are asynchronous, so no hold relation holds across them
set_false_path -hold -from [get_clocks chan_clk] -to [get_clocks core_clk]
# read pointers and reset states return to chan_clk through synchronizers
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks chan_clk]
# core_clk and chan_clk are asynchronous, so no hold relation holds across them
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks chan_clk]

# crossings between host_clk and core_clk pass Gray pointers and reset states through synchronizers
set_max_delay -ignore_clock_latency $core_period -from [get_clocks host_clk] -to [get_clocks core_clk]
# host_clk and core_clk are asynchronous, so no hold relation holds across them
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]
# read pointers and reset states return to host_clk through synchronizers
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks host_clk]
# core_clk and host_clk are asynchronous, so no hold relation holds across them
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]
