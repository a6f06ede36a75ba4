source flow/rfft_lane/setup.tcl
source flow/scan.tcl

read_db $results/floorplan.odb
load_constraints $sdc
set_routing_layers -signal $min_route_layer-$max_route_layer

# first placement, for the order of the scan chains
global_placement -density 0.7
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend chains $chain
}
file delete $results/scan_chains.txt
scan_stitch_chains [instances_of SDFH*] $chains
global_connect

# a buffer at every switching port
buffer_ports -inputs -outputs -buffer_cell BUFx3_ASAP7_75t_L

# timing-driven placement with the chains
global_placement -incremental -timing_driven -density 0.7
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_flow_rules

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $results/place_paths.rpt
report_net scan_en > $results/place_scan_enable.rpt
write_stage place
report_stage place $results/place.rpt
