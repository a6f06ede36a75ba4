source flow/common.tcl

set design rfft_top
set results $::env(RESULTS_DIR)
set lane_results $::env(LANE_RESULTS_DIR)
set sdc constraints/rfft_top.sdc

# libraries, and the lane as a hardened block
set threshold_flavours {LVT SLVT RVT}
set macro_masters {}
read_kit_views $threshold_flavours $macro_masters
read_lef $lane_results/rfft_lane.lef
read_liberty $lane_results/rfft_lane_ss.lib

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL* SDFL* ICG*}

# outline: two columns of four lanes, strips west, east and south
set site asap7sc7p5t
set lane_channel 12.0
set strip_west 21.6
set strip_east 21.6
set strip_south 18.9

set macro_halo 1.5
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_L

# routing: signals to M7, supply on M8 and M9
set min_route_layer M2
set max_route_layer M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# scan: chains 0 to 31 run through the lanes, 32 and 33 take the top's clk flops, 34 its hclk flops
set core_chains {32 33}
set fabric_chains {34}
