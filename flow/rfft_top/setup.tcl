source flow/common.tcl

set design rfft_top
set results $::env(RESULTS_DIR)
set lane_results $::env(LANE_RESULTS_DIR)
set sdc constraints/rfft_top.sdc

# libraries, and the lane as a hardened block
set threshold_flavours {LVT SLVT RVT}
set macro_masters {}
set corners {SS FF}
if {[info exists ::env(VIEW_CORNER)]} {
  set corners [list $::env(VIEW_CORNER)]
}
read_kit_views $threshold_flavours $macro_masters $corners
read_lef $lane_results/rfft_lane.lef
foreach corner $corners {
  set options [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  read_liberty {*}$options $lane_results/rfft_lane_[string tolower $corner].lib
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL* SDFL* ICG*}
# The platform's hold buffers stay out of every repair but hold repair (proc repair_hold), where one delays as
# much as three or four plain buffers. Free for all repairs, 4,602 of them went into the placed top.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# outline: two columns of four lanes, strips west, east and south
set site asap7sc7p5t
set lane_channel 12.0
set strip_west 21.6
set strip_east 43.2
set strip_south 18.9

# The read merge in the east strip gathers each lane's beats and merges eight 256-bit words onto the NoC
# stream, whose pins stand together at the middle of the east edge. At 21.6 um the strip's middle had 1,972
# tracks for 2,320 nets and global routing failed.
set noc_pin_span 160.0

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

# Clock tree in SLVT buffers from the pin at the southwest corner. The tree builder takes each lane's insertion
# from its timing view, so the top's registers come out balanced to the lanes' registers.
set min_clock_layer M4
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_buffers {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_wire_layer M5
set clock_skew_aim 40
set clock_cluster_size 32
set clock_cluster_diameter 40
set clock_balance_master BUFx12f_ASAP7_75t_SL
set clock_balance_half_step 10
set clock_leaf_percentile 50
set clock_pin_tolerance 12
# cells that the lane pins' last delay stages are trimmed with, the trim's tolerance (ps) and slew limit (ps); a
# slower edge at a lane pin puts the lane's registers later from its first cell (about 0.2 ps a ps of slew)
set clock_trim_masters {BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L \
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL \
  BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_trim_tolerance 2.0
set clock_trim_slew 25

# repair margins, ps
set setup_margin 10
set hold_margin 5

# global routing keeps a share of each layer for the detailed router
set route_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.15 M6 0.15 M7 0.15}

# fill: decaps where they fit, plain fillers in the rest, of each threshold
set fill_masters {}
foreach flavour {L SL R} {
  foreach kind {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${kind}_ASAP7_75t_$flavour
  }
}
