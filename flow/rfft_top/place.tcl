source flow/rfft_top/setup.tcl
source flow/scan.tcl

read_db $results/floorplan.odb
load_constraints $sdc
set_routing_layers -signal $min_route_layer-$max_route_layer

# first placement, for the order of the scan chains
global_placement -density 0.6
file delete $results/scan_chains.txt
set fabric_registers [lmap cell [all_registers -clock hclk -cells] { sta::sta_to_db_inst $cell }]
set core_flops {}
set fabric_flops {}
foreach inst [instances_of SDFH*] {
  if {$inst in $fabric_registers} {
    lappend fabric_flops $inst
  } else {
    lappend core_flops $inst
  }
}
scan_stitch_chains $core_flops $core_chains
scan_stitch_chains $fabric_flops $fabric_chains
global_connect

# a buffer at every switching port
buffer_ports -inputs -outputs -buffer_cell BUFx3_ASAP7_75t_L

# timing-driven placement with the chains
global_placement -incremental -timing_driven -density 0.6
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_flow_rules

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $results/place_paths.rpt
write_stage place
report_stage place $results/place.rpt
