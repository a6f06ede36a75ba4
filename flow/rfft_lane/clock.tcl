source flow/rfft_lane/setup.tcl
source flow/scan.tcl
source flow/rfft_lane/clock_trunk.tcl

read_db $results/place.odb
load_constraints $sdc
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer

# The lane's tree: the builder's from the pin (clock_structure builder), or the trunk to the tap points with
# the builder below the gates and taps (trunk). Memories are hung on either afterwards.
set memory_clocks [detach_macro_clocks]
if {$clock_structure eq "trunk"} {
  set trunk [build_clock_trunk clk]
  detailed_placement
  create_ndr -name clock_trunk -width "$clock_trunk_layers *2" -spacing "$clock_trunk_layers *2"
  foreach net [concat [dict get $trunk trunk_nets] [dict get $trunk branch_nets] [dict get $trunk relay_nets]] {
    assign_ndr -ndr clock_trunk -net $net
  }
  if {[info exists ::env(LANE_CLOCK_ROUTING)]} {
    source $::env(LANE_CLOCK_ROUTING)
  }
  foreach gate [instances_of ICG*] {
    replace_cell [$gate getName] $clock_gate_master
  }

  # The tree builder works below the clock gates first, then below the taps, where it counts the time behind
  # each gate.
  clock_tree_synthesis -clk_nets [gated_clock_nets] -buf_list $clock_buffers \
    -max_skew $clock_skew_aim -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter
  clock_tree_synthesis -clk_nets [dict get $trunk tap_nets] -buf_list $clock_buffers \
    -max_skew $clock_skew_aim -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter
} else {
  # the RTL's clock gates in the tree's flavour and size
  foreach gate [instances_of ICG*] {
    replace_cell [$gate getName] $clock_gate_cell
  }
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_skew_aim \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
  [[ord::get_db_block] findInst clkbuf_0_clk] rename clk_root
  replace_cell clk_root $clock_root_lane
}
attach_macro_clocks $memory_clocks $clock_macro_buffer $clock_macro_levels
detailed_placement

# port budgets follow the built tree
set ::clock_tree_built 1
load_constraints $sdc
estimate_parasitics -placement
report_clock_stage $results/clock_tree_built.rpt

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
