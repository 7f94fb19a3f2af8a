# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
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

# port loading
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fab_clk]

# core ports, with scan chains 0 to 34
set names {trv0_valid trv0_record[*] trv0_group[*] trv0_kind[*] trv1_valid trv1_record[*] trv1_group[*] trv1_kind[*]
    launch_credit[*] raster_valid raster_desc[*] cmd_valid cmd_last cmd_data[*] rsp_ready}
for {set chain 0} {$chain < 35} {incr chain} {
    lappend names scan_in\[$chain\]
}
set inputs [get_ports $names]
set names {trv0_ready trv1_ready launch_valid launch_beat[*] launch_last launch_class[*] launch_cu[*] launch_group[*]
    launch_lanes[*] launch_data[*] raster_ready cmd_ready rsp_valid rsp_last rsp_data[*]}
for {set chain 0} {$chain < 35} {incr chain} {
    lappend names scan_out\[$chain\]
}
set outputs [get_ports $names]
set_input_delay {*}$core -min 0 $inputs
set_input_delay {*}$core -max 4000 $inputs
set_output_delay {*}$core -min 0 $outputs
set_output_delay {*}$core -max 4000 $outputs

# fabric ports, with scan chains 35 to 39
set inputs [get_ports {fab_req_credit fab_fill_valid fab_fill_data[*] scan_in[35] scan_in[36] scan_in[37] scan_in[38] scan_in[39]}]
set outputs [get_ports {fab_req_valid fab_req_write fab_req_addr[*] fab_req_data[*] fab_fill_credit
    scan_out[35] scan_out[36] scan_out[37] scan_out[38] scan_out[39]}]
set_input_delay {*}$fabric -min 0 $inputs
set_input_delay {*}$fabric -max 4000 $inputs
set_output_delay {*}$fabric -min 0 $outputs
set_output_delay {*}$fabric -max 4000 $outputs

# scan and test controls
# No case analysis holds them, since their own paths are timed in this mode alone. scan_en reaches
# the scan flip-flops and clock gates of both clocks and test_mode the reset selects of both, so each
# is timed against both clocks. Capture paths through the functional inputs are then timed at the
# shift period too.
set inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 $inputs
set_input_delay {*}$core -max 4000 $inputs
set_input_delay {*}$fabric -add_delay -min 0 $inputs
set_input_delay {*}$fabric -add_delay -max 4000 $inputs

# resets
# Each reset port stays asynchronous to the scan clocks. With test_mode high it reaches the registers
# directly, and otherwise its synchronizer, so it is bounded to the shift period less the tester's
# 4 ns and has no hold check.
set_max_delay 6000 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]

# clock domain crossings
# core_clk and fab_clk stay asynchronous in shift. No chain mixes them, so only the functional
# crossings remain, each bounded to one shift period with no hold check. The bounds also take the
# scan and test controls' paths into the other clock's registers, which their delays against that
# clock time in full.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
