# A level's hand-off views at one corner: the kit's cells, the memories or the lanes by their own views, the
# netlist and its parasitics. The top takes the lanes' views from the lane's hand-off folder of its revision.
proc read_handoff_views {level folder corner {lane_folder ""}} {
  if {$level eq "rfft_lane"} {
    read_kit_views {LVT SLVT RVT} {fakeram7_256x34 fakeram7_64x28 fakeregfile_64x64 fakeram_256x128} \
      [string toupper $corner]
  } else {
    read_kit_views {LVT SLVT RVT} {} [string toupper $corner]
    read_lef $lane_folder/rfft_lane.lef
    read_liberty $lane_folder/rfft_lane_[string tolower $corner].lib
  }
  read_verilog $folder/$level.v
  link_design $level
  read_spef $folder/$level.spef
}
