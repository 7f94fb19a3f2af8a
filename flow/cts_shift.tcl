set input_db build/rdb/4_1_cts.odb
source flow/corners.tcl

# hold in scan shift
# The functional constraints hold scan_en and test_mode at 0, so the paths from one scan flip-flop to
# the next, and those from scan_en and test_mode themselves, are timed here against the shift
# constraints with the tree built.
set ::clock_tree_built 1
read_sdc constraints/rdb_shift.sdc
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
estimate_parasitics -placement

repair_timing -hold -hold_margin 10
global_connect
detailed_placement
check_placement
estimate_parasitics -placement

foreach clock {core_clk fab_clk} {
  set path [lindex [find_timing_paths -to [get_clocks $clock] -path_delay min -corner fast -sort_by_slack] 0]
  puts [format "worst shift hold slack %s at fast: %.1f ps (%s to %s)" $clock [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
foreach port {scan_en test_mode} {
  foreach {corner delay} {slow max fast min} {
    set path [lindex [find_timing_paths -from [get_ports $port] -path_delay $delay -corner $corner -sort_by_slack] 0]
    puts [format "worst shift %s slack from %s at %s: %.1f ps (to %s)" [expr {$delay eq "max" ? "setup" : "hold"}] \
            $port $corner [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}

write_db $build_dir/4_cts.odb
