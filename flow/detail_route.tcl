set input_db build/rdb/5_1_grt.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/rdb.sdc

# The router runs on fourteen threads, pinned, since its result depends on the count.
set_thread_count 14
set_routing_layers -signal M2-M7 -clock M4-M7

# The router writes its markers after every pass from the second on (route_drc.rpt-N.rpt). The
# debug switch adds the first pass, whose markers show where the bulk of the work lies.
set_debug_level DRT report 1
detailed_route \
  -output_drc $build_dir/reports/route_drc.rpt -drc_report_iter_step 1 -verbose 1

write_db $build_dir/5_2_route.odb
