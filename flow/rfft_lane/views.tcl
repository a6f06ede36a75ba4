source flow/rfft_lane/setup.tcl

# The views come from the latest stage that the make target names, one corner in each session, since a
# session with several corners gives every view the slow clock-to-output.
set stage $::env(VIEW_STAGE)
read_db $results/$stage.odb
set ::env(LANE_VIEWS) 1
load_constraints $sdc
if {$stage ne "place" && $stage ne "floorplan"} {
  set ::clock_tree_built 1
  load_constraints $sdc
}
if {[file exists $results/$stage.spef]} {
  read_spef $results/$stage.spef
} else {
  estimate_parasitics -placement
}

set name [string tolower $corner]
write_timing_model -library_name rfft_lane_$name $results/rfft_lane_$name.lib
if {$corner eq "SS"} {
  if {![info exists ::env(LANE_ABSTRACT)]} {
    error "LANE_ABSTRACT must name the script that writes the lane's abstract"
  }
  source $::env(LANE_ABSTRACT)
}

# Clock arrival at the lane's registers from its pin, which the top balances its own registers to, and at the
# registers on the lane's ports, which a rebuilt lane must keep.
if {$corner eq "SS"} {
  set figures [lane_clock_arrival]
  set stream [open $results/clock_arrival.txt w]
  dict for {key value} $figures {
    puts $stream "$key $value"
  }
  close $stream
}
