source flow/rfft_top/setup.tcl
source flow/scan.tcl

read_verilog $results/synth.v
link_design $design
load_constraints $sdc

# outline from the lane's size
set site_width 0.054
set row_height 0.270
set lanes [instances_of rfft_lane]
if {[llength $lanes] != 8} {
  error "expected 8 lanes, found [llength $lanes]"
}
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
# A lane's pins lie on its own routing tracks, so each lane stands on a multiple of every signal layer's pitch
# (0.576 um for M2 to M7), and its pins fall on the top's tracks. The snap narrows a channel, never widens it.
set lane_grid 0.576
proc snap_down {value} {
  expr {$::lane_grid * floor($value / $::lane_grid + 1e-6)}
}
proc snap_up {value} {
  expr {$::lane_grid * ceil($value / $::lane_grid - 1e-6)}
}
set west_x [snap_up $strip_west]
set east_x [snap_down [expr {$west_x + $lane_width + $lane_channel}]]
set lane_y {}
set y [snap_up $strip_south]
for {set row 3} {$row >= 0} {incr row -1} {
  set lane_y [linsert $lane_y 0 $y]
  set y [snap_down [expr {$y + $lane_height + $lane_channel}]]
}
set width [expr {$site_width * ceil(($east_x + $lane_width + $strip_east) / $site_width)}]
set height [expr {$row_height * ceil(([lindex $lane_y 0] + $lane_height) / $row_height)}]
initialize_floorplan -site $site -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# lanes 0 to 3 in the west column and 4 to 7 in the east, from the north edge down, all R0
foreach lane $lanes {
  regexp {(\d+)$} [$lane getName] -> index
  set column [expr {$index / 4}]
  set row [expr {$index % 4}]
  set x [expr {$column ? $east_x : $west_x}]
  place_fixed_macro $lane $x [lindex $lane_y $row] R0
}

# The vertical channel carries wires only beside the lanes. Where it crosses a horizontal channel the rows
# run through and keep their taps.
foreach y $lane_y {
  add_placement_blockage [expr {$west_x + $lane_width}] $y $east_x [expr {$y + $lane_height}]
}

# pins: clock and reset at the southwest corner, ingest west beside each lane row, NoC east, fabric and scan south
place_pin_group {clk rst_n} west 1.0 4.0 $pin_layer_horizontal
for {set row 0} {$row < 4} {incr row} {
  set top [expr {[lindex $lane_y $row] + $lane_height}]
  set ports {}
  foreach lane [list $row [expr {$row + 4}]] {
    lappend ports "ing_valid\[$lane\]" "ing_first\[$lane\]" "ing_frame_end\[$lane\]"
    lappend ports "ing_chan\[[expr {2 * $lane + 1}]\]" "ing_chan\[[expr {2 * $lane}]\]"
    for {set bit 0} {$bit < 32} {incr bit} {
      lappend ports "ing_data\[[expr {32 * $lane + $bit}]\]"
    }
  }
  place_pin_group $ports west [expr {$top - $lane_height + 2}] [expr {$top - 2}] $pin_layer_horizontal
}
place_pin_group [concat [port_bits noc_req*] [port_bits noc_rsp*]] east [expr {$height / 2 - $noc_pin_span / 2}] \
  [expr {$height / 2 + $noc_pin_span / 2}] $pin_layer_horizontal
place_pin_group [concat scan_en [port_bits scan_in*] [port_bits scan_out*]] south 30 [expr {$width / 2 - 40}] $pin_layer_vertical
place_pin_group [concat hclk hresetn [port_bits ahb_*] irq_tile irq_error] south [expr {$width / 2 - 30}] [expr {$width - 30}] $pin_layer_vertical

# rows, taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

scan_replace_flops

source flow/rfft_top/pdn.tcl

write_stage floorplan
report_stage floorplan $results/floorplan.rpt
