source flow/rfft_lane/setup.tcl
source flow/rfft_lane/clock_trunk.tcl

read_db $results/route.odb
load_constraints $sdc
set ::clock_tree_built 1
load_constraints $sdc
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $results/eco_before.spef
read_parasitics $results/eco_before.spef

# the taps balanced on the extracted wires
set clock_resized [balance_clock_taps $clock_branch_sizes $clock_tap_tolerance $clock_delay_stage $clock_stage_delay 8]

# a repair round on the extracted wires, only where the routed lane misses or the taps changed
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
# Slew is held to 300 ps here against the 320 ps limit, and scan_en is let go for it: held constant in both
# modes, its net had no slews for the timer, while the sign-off read 320.9 ps on four of its buffers.
set_max_transition 300 [current_design]
unset_case_analysis [get_ports scan_en]
set slew_before [sta::max_slew_violation_count]
puts [format "eco: before, setup %.1f ps, hold %.1f ps, %d slew misses" $setup_before $hold_before $slew_before]
set router_report route_drc.rpt
if {$setup_before < 0 || $hold_before < 0 || $slew_before > 0 || [llength $clock_resized]} {
  eco_round {
    upsize_slow_drivers
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin 0
    repair_hold 0
  }
  set router_report eco_drc.rpt
}

# The arrival at this point of the stage, which the final lane is brought to, both measured alike. The final
# lane's root is then sized so that its mean and port registers both come close to the base's, and the route
# follows. The route after the first match moved the lane by 2.6 ps, so a second match, timed on the wires
# just routed, follows where the two are not both within the tolerance.
set arrival [lane_view_arrival]
set stream [open $results/eco_arrival.txt w]
dict for {key value} $arrival {
  puts $stream "$key $value"
}
close $stream
if {[info exists ::env(CLOCK_ARRIVAL_TARGET)]} {
  set stream [open $::env(CLOCK_ARRIVAL_TARGET)]
  set target [read $stream]
  close $stream
  set_case_analysis 0 [get_ports scan_en]
  for {set pass 0} {$pass < 2} {incr pass} {
    if {![match_clock_arrival $target $clock_root_sizes $clock_delay_stage $clock_match_tolerance]} break
    eco_round {}
    set router_report eco_drc.rpt
    set routed [lane_view_arrival]
    set mean [expr {[dict get $routed mean_ps] - [dict get $target mean_ps]}]
    set port [expr {[dict get $routed port_mean_ps] - [dict get $target port_mean_ps]}]
    puts [format "clock: routed, mean %+.1f ps and port registers %+.1f ps from the target" $mean $port]
    if {max(abs($mean), abs($port)) <= $clock_match_tolerance} break
  }
}

# the router's markers of the wires kept
file copy -force $results/$router_report $results/final_drc.rpt

set_case_analysis 0 [get_ports scan_en]
check_placement
write_stage final
report_routed_stage final
