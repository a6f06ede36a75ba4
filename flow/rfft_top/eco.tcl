source flow/rfft_top/setup.tcl

read_db $results/route.odb
load_constraints $sdc
set ::clock_tree_built 1
load_constraints $sdc
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $results/eco_before.spef
read_parasitics $results/eco_before.spef

# a repair round on the extracted wires, only where the routed top misses
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
# Slew is held to 300 ps here against the 320 ps limit, and scan_en is let go for it: held constant in both
# modes, its net had no slews for the timer, while the sign-off read 320.9 ps on four of its buffers.
set_max_transition 300 [current_design]
unset_case_analysis [get_ports scan_en]
set slew_before [sta::max_slew_violation_count]
puts [format "eco: before, setup %.1f ps, hold %.1f ps, %d slew misses" $setup_before $hold_before $slew_before]
# The lane pins are balanced here only: the estimates of the clock and route stages put the top's tree 35 to
# 80 ps later than extraction does, and stages added on them left the lanes 58 ps late.
source flow/rfft_top/clock_balance.tcl
set offset_before [clock_offset]
set spread_before [lane_pin_spread]
puts [format "eco: before, top registers %.1f ps from the lanes' mean, lane pins %.1f ps apart" $offset_before \
  $spread_before]
set router_report route_drc.rpt
if {$setup_before < 0 || $hold_before < 0 || $slew_before > 0 || -$offset_before > $clock_balance_half_step ||
    $spread_before > $clock_balance_half_step} {
  eco_round {
    balance_lane_clocks $clock_balance_master $clock_balance_half_step $clock_pin_tolerance {}
    balance_top_leaves $clock_balance_master $clock_balance_half_step $clock_leaf_percentile 3 \
      [lane_register_arrival]
    balance_lane_clocks $clock_balance_master $clock_balance_half_step $clock_pin_tolerance {}
    trim_lane_pins $clock_trim_masters $clock_trim_tolerance $clock_trim_slew
    upsize_slow_drivers
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin 0
    repair_hold 0
  }
  set router_report eco_drc.rpt
}

# A second round for what the reroute left: a hold miss of 2.8 ps at FF between two read merge registers stood
# after the first round's route.
set_case_analysis 0 [get_ports scan_en]
set setup_after [worst_slack -max]
set hold_after [worst_slack -min]
puts [format "eco: after the first round, setup %.1f ps, hold %.1f ps" $setup_after $hold_after]
if {$setup_after < 0 || $hold_after < 0} {
  eco_round {
    repair_timing -setup -setup_margin 0
    repair_hold 0
  }
  set router_report eco_drc.rpt
}

# the router's markers of the wires kept
file copy -force $results/$router_report $results/final_drc.rpt

set_case_analysis 0 [get_ports scan_en]
check_placement
write_stage final
report_routed_stage final
