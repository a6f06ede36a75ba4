source flow/common.tcl

# OpenSTA alone times from Liberty, needs no LEF and names the cone queries all_fanin and all_fanout.
if {[info commands read_lef] eq ""} {
  proc read_lef {file} {}
}
if {[info commands get_fanin] eq ""} {
  interp alias {} get_fanin {} all_fanin
  interp alias {} get_fanout {} all_fanout
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set output $::env(FLAT_OUTPUT)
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

# clock tree, traced up from every register's clock pin to a clock port
proc clock_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property $other direction] eq "output" && ![get_property $other is_hierarchical]} {
        return $other
      }
    }
  }

  # a clock port, or a net that enters a lane through its clock pin
  foreach other [get_fanin -to $pin -flat -pin_levels 1 -trace_arcs all] {
    if {[get_full_name $other] ne [get_full_name $pin]} {
      return $other
    }
  }
  return ""
}

proc clock_input {driver} {
  foreach pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
    if {[get_property $pin arrival_max_rise] ne ""} {
      return $pin
    }
  }
  error "no clock reaches the cell of [get_full_name $driver]"
}

proc owner {name} {
  foreach lane $::lanes {
    if {[string match $lane/* $name]} {
      return $lane
    }
  }
  return top
}

proc arrival_pair {pin} {
  list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}

set nodes [dict create]
set parent_of [dict create]
proc trace_up {pin} {
  set name [get_full_name $pin]
  while {1} {
    set driver [clock_driver $pin]
    if {$driver eq ""} {
      dict set ::parent_of $name ""
      return
    }
    set driver_name [get_full_name $driver]
    dict set ::parent_of $name $driver_name
    if {[dict exists $::nodes $driver_name]} {
      return
    }
    if {[get_property $driver is_port]} {
      dict set ::nodes $driver_name [list port "" top {*}[arrival_pair $driver]]
      dict set ::parent_of $driver_name ""
      return
    }
    set input [clock_input $driver]
    set input_name [get_full_name $input]
    dict set ::nodes $driver_name [list driver $input_name [owner $driver_name] {*}[arrival_pair $driver]]
    dict set ::parent_of $driver_name $input_name
    set pin $input
    set name $input_name
  }
}

set sinks {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin arrival_max_rise] eq ""} continue
  lappend sinks $pin
  trace_up $pin
}

# Each input pin of a tree cell hangs under the driver of its net, and the cell's output under that input.
set handle [open $output/clock_tree.tsv w]
puts $handle "pin\tparent\tkind\towner\tcell\tearly_ps\tlate_ps"
foreach pin $sinks {
  set name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]
  set kind register
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    set kind macro
  }
  lassign [arrival_pair $pin] early late
  set master [get_property $cell ref_name]
  puts $handle [join [list $name [dict get $parent_of $name] $kind [owner $name] $master $early $late] "\t"]
}
dict for {name node} $nodes {
  lassign $node kind input owner early late
  set cell ""
  if {$kind eq "driver"} {
    set cell [get_property [get_cells -of_objects [get_pins $name]] ref_name]
    lassign [arrival_pair [get_pins $input]] input_early input_late
    puts $handle [join [list $input [dict get $parent_of $input] input $owner $cell $input_early $input_late] "\t"]
  }
  puts $handle [join [list $name [dict get $parent_of $name] $kind $owner $cell $early $late] "\t"]
}
close $handle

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
