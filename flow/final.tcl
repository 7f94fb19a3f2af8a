set input_db build/rdb/5_3_eco.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/rdb.sdc

# fill
# Each threshold flavor takes fill of its own implant, and filler and decap cells of every flavor
# are on the approved list.
filler_placement {DECAP*_ASAP7_75t_R DECAP*_ASAP7_75t_L DECAP*_ASAP7_75t_SL
                  FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
check_placement
global_connect

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/6_final.v

# timing on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {slow typ fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}
# The port budgets count from the clock's mean arrival, which the SDC measures as it is read, so it
# is read again once the extracted wires are in.
read_sdc constraints/rdb.sdc
foreach {corner delay} {slow max fast min} {
  foreach clock {core_clk fab_clk} {
    set path [lindex [find_timing_paths -to [get_clocks $clock] -path_delay $delay -corner $corner -sort_by_slack] 0]
    puts [format "worst %s slack %s at %s: %.1f ps (%s to %s)" [expr {$delay eq "max" ? "setup" : "hold"}] \
            $clock $corner [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
report_tns
