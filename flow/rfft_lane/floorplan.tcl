source flow/rfft_lane/setup.tcl
source flow/scan.tcl

read_verilog $results/synth.v
link_design $design
load_constraints $sdc

# outline
set site_width 0.054
set row_height 0.270
set width [expr {$lane_sites * $site_width}]
set height [expr {$lane_rows * $row_height}]
initialize_floorplan -site $site -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Macro pins are on M4 tracks only when the macro's y is a multiple of the M4 pitch.
set m4_pitch 0.048
proc on_m4 {y} {
  expr {floor($y / $::m4_pitch + 1e-6) * $::m4_pitch}
}

proc macro_size {inst} {
  set master [$inst getMaster]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}

proc expect_instances {master count} {
  set found [instances_of $master]
  if {[llength $found] != $count} {
    error "expected $count instances of $master, found [llength $found]"
  }
  return $found
}

# corner-turn banks: one row along the north edge, pairs facing across a pin gap, east end flush
set banks [expect_instances fakeram_256x128 8]
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set bank_row_width [expr {8 * $bank_width + 4 * $bank_gap}]
set bank_row_x [expr {$width - $bank_row_width}]
set bank_y [on_m4 [expr {$height - $bank_height}]]
# The gaps carry wires only, but for one row at the height of the banks' clock pins (see below).
set clock_pin_height 83.58
set gap_row_y [expr {$row_height * floor(($bank_y + $clock_pin_height) / $row_height)}]
for {set pair 0} {$pair < 4} {incr pair} {
  set x [expr {$bank_row_x + $pair * (2 * $bank_width + $bank_gap)}]
  place_fixed_macro [lindex $banks [expr {2 * $pair}]] $x $bank_y MY
  place_fixed_macro [lindex $banks [expr {2 * $pair + 1}]] [expr {$x + $bank_width + $bank_gap}] $bank_y R0
  add_placement_blockage [expr {$x + $bank_width}] $bank_y [expr {$x + $bank_width + $bank_gap}] $gap_row_y
  add_placement_blockage [expr {$x + $bank_width}] [expr {$gap_row_y + $row_height}] \
    [expr {$x + $bank_width + $bank_gap}] $height
}

# chirp buffers stacked on the west edge, pins east
set chirp [expect_instances fakeram7_256x34 2]
lassign [macro_size [lindex $chirp 0]] chirp_width chirp_height
set chirp_top [on_m4 [expr {$height - $chirp_height}]]
place_fixed_macro [lindex $chirp 0] 0 $chirp_top MY
set chirp_bottom [on_m4 [expr {$chirp_top - $stack_gap - $chirp_height}]]
place_fixed_macro [lindex $chirp 1] 0 $chirp_bottom MY

# window table under the chirp buffers on the west edge, pins east
set window [expect_instances fakeram7_64x28 1]
lassign [macro_size [lindex $window 0]] window_width window_height
set window_y [on_m4 [expr {$chirp_bottom - $stack_gap - $window_height}]]
place_fixed_macro [lindex $window 0] 0 $window_y MY

# FFT delay memories back to back on the north edge, midway between chirp buffers and banks
set delays [expect_instances fakeregfile_64x64 2]
lassign [macro_size [lindex $delays 0]] delay_width delay_height
set delay_y [on_m4 [expr {$height - $delay_height}]]
set delay_x [expr {$site_width * round(($chirp_width + $bank_row_x - 2 * $delay_width) / 2.0 / $site_width)}]
place_fixed_macro [lindex $delays 0] $delay_x $delay_y R0
place_fixed_macro [lindex $delays 1] [expr {$delay_x + $delay_width}] $delay_y MY

# pins
set middle [expr {$width / 2.0}]
# South pins keep clear of the M5 straps, which run to the edge; a top wire met one pin 24 nm from a strap.
set strap_keep_out [list $lane_strap_pitch [expr {$lane_strap_offset - 0.1}] [expr {$lane_strap_offset + $lane_strap_span + 0.1}]]
place_pin_group {clk rst_n} south [expr {$middle - 1.5}] [expr {$middle + 1.5}] $pin_layer_vertical $strap_keep_out \
  0.048 $pin_depth
place_pin_group [concat ing_valid ing_first [port_bits ing_chan*] ing_frame_end [port_bits ing_data*]] \
  west 0.5 [expr {$window_y - $macro_halo}] $pin_layer_horizontal {} 0.048 $pin_depth
place_pin_group [concat dma_req_valid dma_req_ready dma_req_tile [port_bits dma_req_chan*] [port_bits dma_req_bin*] \
                   dma_req_last dma_rsp_valid dma_rsp_ready dma_rsp_last dma_rsp_error [port_bits dma_rsp_data*]] \
  east 0.5 [expr {$bank_y - $macro_halo}] $pin_layer_horizontal
place_pin_group [concat cfg_valid cfg_write cfg_done [port_bits cfg_addr*] [port_bits cfg_wdata*] [port_bits cfg_rdata*]] \
  south [expr {$middle + 4}] [expr {$middle + 64}] $pin_layer_vertical $strap_keep_out 0.048 $pin_depth
place_pin_group [concat seq_tile_done seq_error scan_en [port_bits scan_in*] [port_bits scan_out*]] \
  south [expr {$middle - 24}] [expr {$middle - 4}] $pin_layer_vertical $strap_keep_out 0.048 $pin_depth

# rows, taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# A bank's clock pin is at the top of its edge, 84 um from the band below. Each pin gap gets one short row at
# that height, with a tap at each end, for the buffer that clocks the pair. Fillers hold its place until the
# clock stage puts the buffer there.
set filler [[ord::get_db] findMaster FILLER_ASAP7_75t_L]
set filler_sites [expr {round([$filler getWidth] / [dbu $site_width])}]
set gap_sites [expr {2 * round([[[ord::get_db] findMaster $tap_master] getWidth] / [dbu $site_width]) + $gap_buffer_sites}]
set row_orient ""
foreach row [[ord::get_db_block] getRows] {
  if {[[$row getBBox] yMin] == [dbu $gap_row_y]} {
    set row_orient [$row getOrient]
    set row_site [$row getSite]
  }
}
if {$row_orient eq ""} {
  error "no row at $gap_row_y um to copy the orientation of"
}
for {set pair 0} {$pair < 4} {incr pair} {
  set centre [expr {$bank_row_x + $pair * (2 * $bank_width + $bank_gap) + $bank_width + $bank_gap / 2.0}]
  set start [expr {$site_width * round(($centre - $gap_sites * $site_width / 2.0) / $site_width)}]
  set row [odb::dbRow_create [ord::get_db_block] "gap_row_$pair" $row_site \
    [dbu $start] [dbu $gap_row_y] $row_orient HORIZONTAL $gap_sites [dbu $site_width]]
  foreach {name x} [list "gap_tap_${pair}_west" $start "gap_tap_${pair}_east" \
                      [expr {$start + ($gap_sites - 2) * $site_width}]] {
    set tap [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $tap_master] $name]
    $tap setOrient $row_orient
    $tap setLocation [dbu $x] [dbu $gap_row_y]
    $tap setPlacementStatus FIRM
  }
  for {set index 0} {$index < $gap_buffer_sites / $filler_sites} {incr index} {
    set hold [odb::dbInst_create [ord::get_db_block] $filler "gap_hold_${pair}_$index"]
    $hold setOrient $row_orient
    $hold setLocation [dbu [expr {$start + (2 + $index * $filler_sites) * $site_width}]] [dbu $gap_row_y]
    $hold setPlacementStatus FIRM
  }
}

# scan flops replace plain ones before the grid, so that they join the rails
scan_replace_flops

source flow/rfft_lane/pdn.tcl

write_stage floorplan
report_stage floorplan $results/floorplan.rpt
