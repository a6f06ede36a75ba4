source flow/rfft_lane/setup.tcl

read_db $results/clock.odb
load_constraints $sdc
set ::clock_tree_built 1
load_constraints $sdc
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer

# global route, then repair on its wires
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $results/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max > $results/global_route_slack.rpt
report_worst_slack -min >> $results/global_route_slack.rpt

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $results/congestion_repair.rpt

# fillers and decaps before the detailed route, so that the router sees their metal
filler_placement $fill_masters
global_connect
check_placement

route_detailed $results/route_drc.rpt
write_stage route

# extracted timing at both corners
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_routed_stage route
