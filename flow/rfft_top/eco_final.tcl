# The final top: the base top's routed layout with the final lane's views, repaired by an ECO round that adds
# and resizes cells and moves none of the base's.
source flow/rfft_top/setup.tcl

read_def $::env(BASE_TOP_DIR)/final.def
# A DEF holds no global connection rules, and without them the fillers and buffers that the ECO places kept
# their supply pins on no net (the sign-off's grid check: 327,284 pins, closing run of cd8fd06). The rules are
# the base's (flow/rfft_top/pdn.tcl).
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
load_constraints $sdc
set ::clock_tree_built 1
load_constraints $sdc
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
# The base top's wires as the base extracted them, with the final lanes' timing views. They are not extracted
# again here: the final lanes' pins carry the final lanes' own wires at each pin, which the base's routes meet,
# and the extraction stops on those faults (RCX-0577) until the reroute below has removed them.
read_parasitics $::env(BASE_TOP_DIR)/final.spef

set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
# Slew is held to 300 ps here against the 320 ps limit, and scan_en is let go for it: held constant in both
# modes, its net had no slews for the timer, while the sign-off read 320.9 ps on four of its buffers.
set_max_transition 300 [current_design]
unset_case_analysis [get_ports scan_en]
set slew_before [sta::max_slew_violation_count]
puts [format "eco: base top with the final lanes, setup %.1f ps, hold %.1f ps, %d slew misses" $setup_before \
  $hold_before $slew_before]

# The base top was routed against the base lanes' abstract. The final lanes' own wires near their edges differ,
# and left as they were the top's wires met them in 39 shorts of the merged layout. So the round always runs,
# and the router works the routes over against the final lanes' abstract.
remove_fillers
set base_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend base_cells $inst
  }
}
global_route -start_incremental
if {$setup_before < 0 || $hold_before < 0 || $slew_before > 0} {
  upsize_slow_drivers
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin 0 -skip_buffer_removal -skip_remap -skip_cell_moves -skip_placing_again
  repair_hold 0
}
set_case_analysis 0 [get_ports scan_en]

# only the new cells move; the base's stay where they are, resized or not
foreach inst $base_cells {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $base_cells {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
eco_route
file copy -force $results/eco_drc.rpt $results/final_drc.rpt

set_case_analysis 0 [get_ports scan_en]
check_placement
write_stage final
report_routed_stage final
