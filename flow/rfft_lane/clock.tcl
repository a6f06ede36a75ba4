source flow/rfft_lane/setup.tcl

read_db $results/place.odb
load_constraints $sdc
set_routing_layers -signal $min_route_layer-$max_route_layer

# clock tree on M5 wires, then budgets against the built tree and repair
set_wire_rc -clock -layer M5
clock_tree_synthesis -max_skew 30
set ::clock_tree_built 1
load_constraints $sdc
estimate_parasitics -placement
repair_timing
detailed_placement

write_stage clock
report_stage clock $results/clock.rpt
