source flow/common.tcl

set design rfft_lane
set results $::env(RESULTS_DIR)
set sdc constraints/rfft_lane.sdc

# libraries; RVT only for cells that the RTL places, such as its clock gates
set threshold_flavours {LVT SLVT RVT}
set macro_masters {fakeram7_256x34 fakeram7_64x28 fakeregfile_64x64 fakeram_256x128}
set corner SS
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
}
read_kit_views $threshold_flavours $macro_masters $corner

# cells barred from repair; flops keep their scan twins, HB delay cells stay out with the other xp cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL* SDFL* ICG*}

# outline in sites and rows (0.054 x 0.270 um)
set site asap7sc7p5t
set lane_sites 3982
set lane_rows 376

# macro rows
set bank_gap 5.0
set macro_halo 1.5
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_L

# routing
set min_route_layer M2
set max_route_layer M6
set pin_layer_horizontal M4
set pin_layer_vertical M5

# scan
set scan_chains 4
