# The clock tree, traced up from every register's clock pin to a clock port. owner names the lane instance
# that holds a pin, from the list ::lanes, or top.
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

# Each input pin of a tree cell hangs under the driver of its net, and the cell's output under that input.
# The slew file holds the late rising slew at every pin of the tree.
proc write_clock_tree {file slew_file} {
  set ::nodes [dict create]
  set ::parent_of [dict create]
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin arrival_max_rise] eq ""} continue
    lappend sinks $pin
    trace_up $pin
  }

  set handle [open $file w]
  set slews [open $slew_file w]
  puts $handle "pin\tparent\tkind\towner\tcell\tearly_ps\tlate_ps"
  puts $slews "pin\tslew_ps"
  foreach pin $sinks {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    set kind register
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
      set kind macro
    }
    lassign [arrival_pair $pin] early late
    set master [get_property $cell ref_name]
    puts $handle [join [list $name [dict get $::parent_of $name] $kind [owner $name] $master $early $late] "\t"]
    puts $slews "$name\t[get_property $pin slew_max_rise]"
  }
  dict for {name node} $::nodes {
    lassign $node kind input owner early late
    set cell ""
    if {$kind eq "driver"} {
      set cell [get_property [get_cells -of_objects [get_pins $name]] ref_name]
      lassign [arrival_pair [get_pins $input]] input_early input_late
      puts $handle [join [list $input [dict get $::parent_of $input] input $owner $cell $input_early $input_late] "\t"]
      puts $slews "$input\t[get_property [get_pins $input] slew_max_rise]"
      puts $slews "$name\t[get_property [get_pins $name] slew_max_rise]"
    } else {
      puts $slews "$name\t[get_property [get_ports $name] slew_max_rise]"
    }
    puts $handle [join [list $name [dict get $::parent_of $name] $kind $owner $cell $early $late] "\t"]
  }
  close $slews
  close $handle
}
