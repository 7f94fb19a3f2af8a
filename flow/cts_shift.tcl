set input_db build/rdb/4_1_cts.odb
source flow/corners.tcl

# hold in scan shift
# The functional constraints hold scan_en at 0, so the paths from one scan flip-flop to the next are
# timed here, against the shift constraints with the tree built.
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

write_db $build_dir/4_cts.odb
