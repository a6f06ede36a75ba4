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
set width [expr {$site_width * ceil(($strip_west + 2 * $lane_width + $lane_channel + $strip_east) / $site_width)}]
set height [expr {$row_height * ceil(($strip_south + 4 * $lane_height + 3 * $lane_channel) / $row_height)}]
initialize_floorplan -site $site -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# lanes 0 to 3 in the west column and 4 to 7 in the east, from the north edge down, all R0
set east_x [expr {$width - $strip_east - $lane_width}]
set west_x [expr {$east_x - $lane_channel - $lane_width}]
foreach lane $lanes {
  regexp {(\d+)$} [$lane getName] -> index
  set column [expr {$index / 4}]
  set row [expr {$index % 4}]
  set x [expr {$column ? $east_x : $west_x}]
  set y [expr {$height - ($row + 1) * $lane_height - $row * $lane_channel}]
  place_fixed_macro $lane $x $y R0
}

# The vertical channel carries wires only beside the lanes. Where it crosses a horizontal channel the rows
# run through and keep their taps.
for {set row 0} {$row < 4} {incr row} {
  set top [expr {$height - $row * ($lane_height + $lane_channel)}]
  add_placement_blockage [expr {$west_x + $lane_width}] [expr {$top - $lane_height}] $east_x $top
}

# pins: clock and reset at the southwest corner, ingest west beside each lane row, NoC east, fabric and scan south
place_pin_group {clk rst_n} west 1.0 4.0 $pin_layer_horizontal
for {set row 0} {$row < 4} {incr row} {
  set top [expr {$height - $row * ($lane_height + $lane_channel)}]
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
