source flow/rfft_lane/setup.tcl
source flow/scan.tcl

read_db $results/place.odb
load_constraints $sdc
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer

# register tree from the pin at the middle of the south edge, memories hung on its leaves afterwards
set memory_clocks [detach_macro_clocks]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_skew_aim \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
attach_macro_clocks $memory_clocks $clock_macro_buffer $clock_macro_levels
detailed_placement

# port budgets follow the built tree
set ::clock_tree_built 1
load_constraints $sdc
estimate_parasitics -placement

# chains follow the leaves of the tree
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend chains $chain
}
scan_order_by_leaf $chains
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $results/clock_paths.rpt
report_clock_stage $results/clock_tree.rpt
write_stage clock
report_stage clock $results/clock.rpt
