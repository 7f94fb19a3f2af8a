set input_db build/rdb/5_1_grt.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/rdb.sdc

# The router runs on twelve threads, pinned, since its result depends on the count.
set_thread_count 12
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $build_dir/reports/route_drc.rpt -verbose 1

# antennas left by the router
# Each round of diodes needs another pass of the router over the changed nets.
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $build_dir/reports/route_drc.rpt -verbose 1
  incr round
}
check_antennas -report_file $build_dir/reports/antenna_route.rpt

write_db $build_dir/5_2_route.odb
