source flow/common.tcl

source checks/timer_session.tcl
set top rfft_top
set lane_module rfft_lane
file mkdir $output

# netlists, linked with the hierarchy kept so that each lane takes its own SPEF
read_kit_views {LVT SLVT RVT} {fakeram7_256x34 fakeram7_64x28 fakeregfile_64x64 fakeram_256x128} $corner
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {[info commands ord::get_db] ne ""} {
  link_design -hier $top
} else {
  link_design $top
}

set lanes [lsort -dictionary [lmap cell [get_cells -filter "ref_name =~ $lane_module*" *] {get_full_name $cell}]]
if {![llength $lanes]} {
  error "no instance of $lane_module in $top"
}

# parasitics
foreach lane $lanes {
  read_spef -path $lane $::env(LANE_PARASITICS)
}
read_spef $::env(TOP_PARASITICS)

# Further SPEF pieces, each after its instance path, replace nets already read.
if {[info exists ::env(FLAT_EXTRA_PARASITICS)]} {
  foreach {path file} $::env(FLAT_EXTRA_PARASITICS) {
    read_spef -path $path $file
  }
}

# constraints of the top, with the tree built
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
read_sdc constraints/rfft_top.sdc

# The lanes' memories have typical views only, so their arcs take 10% each way, as in the lane's own constraints.
set memories [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# slack
set handle [open $output/summary.tsv w]
puts $handle "mode\t$mode"
puts $handle "corner\t$corner"
puts $handle "lanes\t[join $lanes " "]"
puts $handle [format "setup_wns_ps\t%.2f" [worst_slack -max]]
puts $handle [format "setup_tns_ps\t%.2f" [total_negative_slack -max]]
puts $handle [format "hold_wns_ps\t%.2f" [worst_slack -min]]
puts $handle [format "hold_tns_ps\t%.2f" [total_negative_slack -min]]
close $handle

report_parasitic_annotation -report_unannotated > $output/annotation.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $output/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $output/hold_paths.rpt
report_clock_latency > $output/clock_latency.rpt

# Drivers without parasitics are listed with their loads: an unused memory output drives nothing.
set handle [open $output/annotation.rpt]
set lines [split [read $handle] "\n"]
close $handle
set handle [open $output/unannotated.tsv w]
puts $handle "driver\tparasitics\tloads"
set section ""
foreach line $lines {
  if {[regexp {Found [0-9]+ (unannotated|partially unannotated) drivers} $line -> section]} continue
  set name [string trim $line]
  if {$name eq "" || $section eq ""} continue
  set driver [get_pins -quiet $name]
  set cell ""
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  } elseif {[llength $driver] == 1} {
    set cell [get_full_name [get_cells -of_objects $driver]]
  }
  set loads unknown
  if {[llength $driver] == 1} {
    set loads 0
    foreach load [get_fanout -from $driver -flat -pin_levels 1 -trace_arcs all] {
      if {[get_property $load is_port] || [get_full_name [get_cells -of_objects $load]] ne $cell} {
        incr loads
      }
    }
  }
  puts $handle [join [list $name [lindex {none partial} [expr {$section ne "unannotated"}]] $loads] "\t"]
}
close $handle

source checks/clock_trace.tcl
write_clock_tree $output/clock_tree.tsv $output/clock_slews.tsv

# registers on the two sides of every lane pin
set handle [open $output/lane_ports.tsv w]
puts $handle "pin\tdirection\tlaunch\tcapture"
foreach lane $lanes {
  foreach pin [get_pins $lane/*] {
    set name [get_full_name $pin]
    if {$name eq "$lane/clk"} continue
    set launch [get_fanin -to $pin -flat -startpoints_only -trace_arcs enabled]
    set capture [get_fanout -from $pin -flat -endpoints_only -trace_arcs enabled]
    puts $handle [join [list $name [get_property $pin direction] [join [lmap item $launch {get_full_name $item}] " "] \
                          [join [lmap item $capture {get_full_name $item}] " "]] "\t"]
  }
}
close $handle
puts "flat timing: $mode $corner written to $output"
