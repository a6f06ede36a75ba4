source flow/rfft_top/setup.tcl

read_db $results/place.odb
load_constraints $sdc
set_routing_layers -signal $min_route_layer-$max_route_layer

# one trunk from the southwest corner; the top's registers are balanced to the lanes' register arrival
set_wire_rc -clock -layer M5
clock_tree_synthesis -max_skew 20
set ::clock_tree_built 1
load_constraints $sdc
estimate_parasitics -placement
repair_timing
detailed_placement

write_stage clock
report_stage clock $results/clock.rpt
