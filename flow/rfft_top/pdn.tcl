add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# rails on M1 and M2 in the strips and channels, a mesh on M7 to M9 over the whole die
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 20.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 20.0 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# cut pitches that keep the M6-M7 and M8-M9 via arrays inside the deck's spacing
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# lanes: their M6 straps meet the M7 straps that cross them
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells rfft_lane -halo {1.5 1.5 1.5 1.5}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

pdngen

# The vertical channel beside the lanes holds no cells. Where its M6 straps met the M7 straps over a lane's
# edge, pdngen stacked via arrays on each other, and the router counted 544 V6 cut spacing faults there. Pieces
# of M7 strap that only those M6 straps held go too.
foreach y $lane_y {
  set removed [remove_supply_shapes [expr {$west_x + $lane_width - 2.0}] [expr {$y - 0.5}] [expr {$east_x + 2.0}] \
    [expr {$y + $lane_height + 0.5}] {M5 M6 M7} {M5 M6}]
  puts "removed $removed supply shapes from the vertical channel beside the lanes at $y um"
}

