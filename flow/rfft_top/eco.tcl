source flow/rfft_top/setup.tcl

read_db $results/route.odb
load_constraints $sdc
set ::clock_tree_built 1
load_constraints $sdc

# incremental repair on the routed database
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing
detailed_placement
global_route -end_incremental
detailed_route

write_stage eco
report_stage eco $results/eco.rpt
