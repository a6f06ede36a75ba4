source flow/common.tcl

set design rfft_lane
set results $::env(RESULTS_DIR)
set sdc constraints/rfft_lane.sdc

# libraries; RVT only for cells that the RTL places, such as its clock gates
set threshold_flavours {LVT SLVT RVT}
set macro_masters {fakeram7_256x34 fakeram7_64x28 fakeregfile_64x64 fakeram_256x128}
# layout stages repair at the slow and fast corners; each view is written in a session with its corner alone
set corners {SS FF}
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
  set corners [list $corner]
}
read_kit_views $threshold_flavours $macro_masters $corners

# cells barred from repair; flops keep their scan twins
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL* SDFL* ICG*}
# The platform's hold buffers stay out of every repair but hold repair (proc repair_hold), where one delays as
# much as three or four plain buffers. Free for all repairs, 4,602 of them went into the placed top.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# outline in sites and rows (0.054 x 0.270 um)
set site asap7sc7p5t
set lane_sites 4020
set lane_rows 376

# macro rows
set bank_gap 5.0
# Macros stacked on the west edge stand apart, since a wire to a pin at the corner where two abut breaks M4 spacing.
set stack_gap 1.0

# supply straps over the memories beside the banks, um
set narrow_memories {fakeregfile_64x64 fakeram7_64x28 fakeram7_256x34}
set memory_strap_pitch 0.54
set memory_strap_halo 0.5
set lane_strap_pitch 2.7
set lane_strap_offset 0.3
set lane_strap_span 0.312
# sites of the clock buffer row in each pin gap, between its two taps
set gap_buffer_sites 18
set macro_halo 1.5
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_L

# routing
set min_route_layer M2
set max_route_layer M6
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Pins reach about 0.5 um into the lane, so that the lane's own wire meets a pin away from the edge. With pins at
# the edge, the top's router met the lane's wire of the pin's own net there as an obstruction, 8 to 37 markers.
# The read port's pins on the east edge, 0.14 to 0.19 um apart, stay at the edge: deep, their ends broke the
# end-of-line rule 48 times.
# The inner end lies midway between two crossing tracks (0.012 um plus a multiple of 0.048 um on M4 and M5).
# At 0.5 um it lay 8 nm past a track, and a via that the top's router dropped there stood out past the pin's end,
# 16 end-of-line markers on M5.
set pin_depth 0.468

# scan
set scan_chains 4

# Clock tree in SLVT buffers from the pin at the middle of the south edge (LVT buffers gave 254 to 260 ps of
# insertion). The builder keeps 32 to 35 ps of its skew limit back for routing, so a limit of 20 ps has it buy the
# tree's own skew with latency: on the lane of the reset-race and empty-period mends it put the root 55 um from
# the pin and delay stages on the east branch, 28 ps more insertion at the clock stage. The limit is the plan's
# lane skew budget. The RTL's clock gates (ICGx1, RVT) were the slowest stage of the tree, with the lane's latest
# registers behind them; the tree takes them as the cell below.
set min_clock_layer M4
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_buffers {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_macro_buffer BUFx12f_ASAP7_75t_SL
set clock_macro_levels 3
set clock_wire_layer M5
set clock_skew_aim 30
set clock_gate_cell ICGx2_ASAP7_75t_SL
set clock_cluster_size 32
set clock_cluster_diameter 40

# The lane's tree is the builder's from the pin. The trunk to tap points (trunk), the structure of the lane's
# clock record, left the lane 25 to 35 ps later and its skew 5 to 7 ps lower, and with it the top's tree put
# the latest register at 604.8 ps in one run, over the 600 ps limit.
set clock_structure builder

# Clock trunk: tap points over the west datapath in columns and rows and along the band under the banks,
# branches from one hub on M5 and M6 under a rule of double width and spacing.
set clock_trunk_buffer BUFx24_ASAP7_75t_SL
set clock_branch_buffer BUFx24_ASAP7_75t_SL
set clock_relays 0
set clock_relay_buffer BUFx16f_ASAP7_75t_SL
set clock_tap_buffer BUFx16f_ASAP7_75t_SL
set clock_west_taps {2 3}
set clock_band_taps 4
set clock_band_macro fakeram_256x128
set clock_trunk_layers M5:M6
set clock_gate_master ICGx4_ASAP7_75t_SL
# the routed taps' balance: sizes of the branch buffers, and the tolerance
set clock_branch_sizes {BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL \
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_tap_tolerance 2.0
# a tap more than about a stage early gets a delay stage ahead of its tap buffer
set clock_delay_stage BUFx12f_ASAP7_75t_SL
set clock_stage_delay 15.0
# The final lane's root takes the one of these cells whose larger offset from the base's mean and port-register
# arrival is least. Both lanes' roots are LVT after the tree is built, so that the final lane has cells on
# both sides of the base's arrival: with SLVT roots its arrival came in steps of about 4 ps, all on one side of
# the two offsets' middle.
set clock_root_lane BUFx24_ASAP7_75t_L
set clock_root_sizes {BUFx24_ASAP7_75t_SL BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL \
  BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_SL BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_SL BUFx8_ASAP7_75t_L}
set clock_match_tolerance 2.0

# repair margins, ps: hold keeps room for the extracted wires of the route
set setup_margin 10
set hold_margin 5

# global routing keeps a share of each layer for the detailed router
set route_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.15 M6 0.15}

# fill: decaps where they fit, plain fillers in the rest, of each threshold since the rows' implants follow their cells
set fill_masters {}
foreach flavour {L SL R} {
  foreach kind {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${kind}_ASAP7_75t_$flavour
  }
}
