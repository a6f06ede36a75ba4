source flow/common.tcl

source checks/timer_session.tcl
file mkdir $output

# the lane alone, as its own sign-off times it
read_kit_views {LVT SLVT RVT} {fakeram7_256x34 fakeram7_64x28 fakeregfile_64x64 fakeram_256x128} $corner
read_verilog $::env(LANE_NETLIST)
link_design rfft_lane
read_spef $::env(LANE_PARASITICS)
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
read_sdc constraints/rfft_lane.sdc

set lanes {}
source checks/clock_trace.tcl
write_clock_tree $output/clock_tree.tsv $output/clock_slews.tsv
# the timer's own skew, over pairs of registers with a path between them
report_clock_skew -setup -digits 1 > $output/clock_skew_setup.rpt
report_clock_skew -hold -digits 1 > $output/clock_skew_hold.rpt
# power by group at the default activity; the clock group is the tree with the registers' clock pins
report_power > $output/power.rpt
puts "lane clock tree: $mode $corner written to $output"
