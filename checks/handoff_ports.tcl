source flow/common.tcl
source flow/handoff_views.tcl

set level $::env(PORTS_LEVEL)
set folder $::env(PORTS_DIR)
set corner $::env(PORTS_CORNER)
set sdc $::env(PORTS_SDC)
set output $::env(PORTS_OUTPUT)
set lane_folder [expr {[info exists ::env(PORTS_LANE_DIR)] ? $::env(PORTS_LANE_DIR) : ""}]

read_handoff_views $level $folder $corner $lane_folder

# With a mode, the flow's constraints are read as the sign-off reads them; without, the file is read alone.
puts "handoff ports: reading $sdc"
if {[info exists ::env(PORTS_FLOW_MODE)]} {
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE $::env(PORTS_FLOW_MODE)
  set ::env(SIGNOFF_MODE) $::env(PORTS_FLOW_MODE)
  uplevel #0 [list source $sdc]
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  read_spef $folder/$level.spef
} else {
  read_sdc $sdc
}
puts "handoff ports: constraints read"

proc ps {seconds} {
  format %.4f [expr {$seconds * 1e12}]
}

set ports [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]]
set stream [open $output w]
puts $stream "level\t$level"
puts $stream "corner\t$corner"
puts $stream "ports\t[llength $ports]"
puts $stream "design\tsetup\t[format %.4f [worst_slack -max]]\t[format %.4f [total_negative_slack -max]]"
puts $stream "design\thold\t[format %.4f [worst_slack -min]]\t[format %.4f [total_negative_slack -min]]"

# The worst path from each input and to each output, over all path groups. Path ends last only until the
# next search, so each is written out at once.
proc worst_row {ends far_side} {
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    return none
  }
  set far [get_full_name [get_property $worst $far_side]]
  join [list [ps [$worst slack]] [ps [$worst data_arrival_time]] [ps [$worst data_required_time]] $far] "\t"
}

foreach {check side} {setup max hold min} {
  set ends_by_output {}
  foreach end [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    dict lappend ends_by_output [get_full_name [get_property $end endpoint]] $end
  }
  dict for {name ends} $ends_by_output {
    set rows($name,$check) [worst_row $ends startpoint]
  }
}

foreach name $ports {
  set port [get_ports $name]
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set ends [dict create max {} min {}]
    foreach end [find_timing_paths -from $port -path_delay min_max -group_path_count 1] {
      dict lappend ends [$end min_max] $end
    }
    set rows($name,setup) [worst_row [dict get $ends max] endpoint]
    set rows($name,hold) [worst_row [dict get $ends min] endpoint]
  }
  foreach check {setup hold} {
    set row [expr {[info exists rows($name,$check)] ? $rows($name,$check) : "none"}]
    puts $stream "port\t$name\t$direction\t$check\t$row"
  }
}
close $stream
puts "handoff ports: [llength $ports] ports written to $output"
