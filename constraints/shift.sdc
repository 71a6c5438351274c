# times in ps, loads in fF

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# every clock mux selects scan_clk
set_case_analysis 1 [get_ports test_mode]
# The scan flops shift. The constant goes on their SE pins and not on the port,
# because OpenSTA passes no rising edge through a clock gate whose test enable
# is held at 1, which would leave every register behind a gate untimed. The
# gates' test enable is timed from scan_en against scan_clk instead, with its
# clock-gating check. Before scan insertion there are no scan flops to hold.
set scan_flops [get_cells -quiet -filter "ref_name =~ SDF*"]
if {[llength $scan_flops]} {
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
}
# the functional clocks are held low in test, or the muxes would count them as gates on scan_clk
set_case_analysis 0 [get_ports {core_clk chan_clk host_clk}]

# variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# the macros have typical views only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64 */fakeregfile_128x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# every port against scan_clk
set scan_outside [at_mean_arrival scan_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$scan_outside -max 2000 $inputs
set_input_delay {*}$scan_outside -min 0 $inputs
set_output_delay {*}$scan_outside -max 2000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]

# the resets stay asynchronous in test, so they are bounded at the scan period and their synchronizers take the release
set resets [get_ports {core_rst_n chan_rst_n host_rst_n}]
set_max_delay -ignore_clock_latency 10000 -from $resets
# the resets are asynchronous to scan_clk, so no hold or removal relation holds
set_false_path -hold -from $resets
