# clocks
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name fab_clk -period 1499 [get_ports fab_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -setup 45 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fab_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view alone, so their delays carry twice the margin of the standard cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# test controls
# The functional mode holds scan and test off, in the flow as at sign-off. The paths from scan_en
# and test_mode, like the shift paths, are timed and repaired against the shift constraints at the
# tester's 100 MHz instead, since a scan enable timed at 800 MHz would only grow its 16,000-load tree.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# port loading
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fab_clk]

# traversal result ports
set inputs [get_ports {trv0_valid trv0_record[*] trv0_group[*] trv0_kind[*] trv1_valid trv1_record[*] trv1_group[*] trv1_kind[*]}]
set outputs [get_ports {trv0_ready trv1_ready}]
set_input_delay {*}$core -min 0 $inputs
set_input_delay {*}$core -max 500 $inputs
set_output_delay {*}$core -min 0 $outputs
set_output_delay {*}$core -max 500 $outputs

# launch port and credit returns
set inputs [get_ports {launch_credit[*]}]
set outputs [get_ports {launch_valid launch_beat[*] launch_last launch_class[*] launch_cu[*] launch_group[*] launch_lanes[*] launch_data[*]}]
set_input_delay {*}$core -min 0 $inputs
set_input_delay {*}$core -max 625 $inputs
set_output_delay {*}$core -min 0 $outputs
set_output_delay {*}$core -max 625 $outputs

# raster, command and return streams
set inputs [get_ports {raster_valid raster_desc[*] cmd_valid cmd_last cmd_data[*] rsp_ready}]
set outputs [get_ports {raster_ready cmd_ready rsp_valid rsp_last rsp_data[*]}]
set_input_delay {*}$core -min 0 $inputs
set_input_delay {*}$core -max 560 $inputs
set_output_delay {*}$core -min 0 $outputs
set_output_delay {*}$core -max 560 $outputs

# spill and fill port
set inputs [get_ports {fab_req_credit fab_fill_valid fab_fill_data[*]}]
set outputs [get_ports {fab_req_valid fab_req_write fab_req_addr[*] fab_req_data[*] fab_fill_credit}]
set_input_delay {*}$fabric -min 0 $inputs
set_input_delay {*}$fabric -max 825 $inputs
set_output_delay {*}$fabric -min 0 $outputs
set_output_delay {*}$fabric -max 825 $outputs

# scan chains, 0 to 34 on core_clk and 35 to 39 on fab_clk
for {set chain 0} {$chain < 40} {incr chain} {
    set clock [expr {$chain < 35 ? $core : $fabric}]
    set_input_delay {*}$clock -min 0 [get_ports scan_in\[$chain\]]
    set_input_delay {*}$clock -max 625 [get_ports scan_in\[$chain\]]
    set_output_delay {*}$clock -min 0 [get_ports scan_out\[$chain\]]
    set_output_delay {*}$clock -max 625 [get_ports scan_out\[$chain\]]
}

# resets
# Each reset port is asynchronous and enters a two-flop synchronizer of its own domain. The path is
# bounded to one period of that domain and has no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 1499 -ignore_clock_latency -from [get_ports fab_rst_n]
set_false_path -hold -from [get_ports fab_rst_n]

# clock domain crossings
# core_clk and fab_clk are asynchronous. Every path between them is a Gray pointer or a flag into a
# synchronizer, or a FIFO word that a synchronized pointer qualifies. Each is bounded to the shorter
# period, so that pointer bits land within one edge of each other, and has no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
