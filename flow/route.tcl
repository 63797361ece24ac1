set ::clock_tree_built 1
source flow/setup.tcl
load_design clocked

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# GLOBAL ROUTE
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $flow_dir/reports/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $flow_dir/reports/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
filler_placement $fillers
check_placement -verbose
check_supplies

# Written before extraction, which drops the router's patches.
save_stage routed

extract_wires $platform_dir/rcx_patterns.rules
write_spef $flow_dir/routed.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
