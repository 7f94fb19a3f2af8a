set input_db $::env(PLACED_DB)
source flow/common.tcl
read_sdc constraints/rdb.sdc

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose
