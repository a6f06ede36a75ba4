source flow/common.tcl
source flow/handoff_views.tcl

set level $::env(HANDOFF_LEVEL)
set folder $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
set revision $::env(HANDOFF_REVISION)
set mode $::env(HANDOFF_MODE)
set corner [string toupper $::env(HANDOFF_CORNER)]
set flow_sdc $::env(HANDOFF_SDC)
set lane_folder [expr {[info exists ::env(HANDOFF_LANE_DIR)] ? $::env(HANDOFF_LANE_DIR) : ""}]
set name ${level}_${mode}_[string tolower $corner]
file mkdir $work

read_handoff_views $level $folder $corner $lane_folder

# flow constraints as the sign-off reads them
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
uplevel #0 [list source $flow_sdc]
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# The helper times the design from inside the SDC, and the timer keeps the reduced nets of that pass, so the
# parasitics are read again, as the sign-off does. A pin's arrival is asked for only after a full timing
# update, since the query crashes the timer on a graph not yet built.
read_spef $folder/$level.spef
worst_slack -max

set resolved $work/$name.resolved.sdc
write_sdc -digits 4 $resolved

# Each port delay that counts from a reference register becomes a plain delay from the clock edge. The
# register's clock arrival is added to an input delay and taken off an output delay, the late arrival for
# -max and the early one for -min, which is how the sign-off's timer reads a reference pin. A number reads
# the same in every timer, where a reference pin on an output delay was seen to differ by 30 ps between two.
set references {}
set lines {}
set stream [open $resolved]
set text [string map [list "\\\n" " "] [read $stream]]
close $stream
foreach line [split $text "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  set pattern {^(set_(?:input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$}
  if {![regexp $pattern $line -> command value options pin_name rest]} {
    lappend lines $line
    continue
  }
  if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $options -> clock_name] || [string match "*-clock_fall*" $options]} {
    error "not a port delay from a rising clock edge: $line"
  }
  set pin [get_pins $pin_name]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    error "no clock arrival at the reference pin $pin_name"
  }
  if {[dict exists $references $clock_name] && [lindex [dict get $references $clock_name] 0] ne $pin_name} {
    error "$clock_name has two reference registers, [lindex [dict get $references $clock_name] 0] and $pin_name"
  }
  dict set references $clock_name [list $pin_name $late $early]

  # a delay without -min or -max serves both, and each side takes its own arrival
  set sides {}
  foreach side {min max} {
    if {[string first " -$side " "$options "] >= 0} {
      lappend sides $side
    }
  }
  if {![llength $sides]} {
    set sides {min max}
  }
  foreach side $sides {
    set arrival [expr {$side eq "max" ? $late : $early}]
    if {$command eq "set_output_delay"} {
      set arrival [expr {-$arrival}]
    }
    set plain [string map [list " -min" "" " -max" ""] $options]
    lappend lines [format "%s %.4f %s -%s%s" $command [expr {$value + $arrival}] $plain $side $rest]
  }
}

set stream [open $folder/$name.sdc w]
puts $stream "# $level, $revision revision, mode $mode, corner $corner: stand-alone hand-off constraints"
puts $stream "# Written by flow/handoff_sdc.tcl in OpenROAD [ord::openroad_version] from $flow_sdc, with the clock"
puts $stream "# tree built, on the layout $::env(HANDOFF_LAYOUT) as handed off beside this file:"
foreach file [list $folder/$level.v $folder/$level.spef] {
  puts $stream "#   sha256 [lindex [exec sha256sum $file] 0] [file tail $file]"
}
puts $stream "# Times in ps, loads in fF. Clocks are propagated. Read the netlist and the SPEF before this file."
puts $stream "#"
puts $stream "# The flow's port budgets count from the mean clock arrival at the registers. Each input delay below is"
puts $stream "# the budget plus the clock arrival at the register nearest that mean at this corner, and each output"
puts $stream "# delay the budget less that arrival: the late arrival for -max, the early one for -min."
dict for {clock_name reference} $references {
  lassign $reference pin_name late early
  puts $stream [format "#   %s: %s, late %.4f ps, early %.4f ps" $clock_name $pin_name $late $early]
}
puts $stream ""
puts $stream "set_units -time ps -capacitance fF"
foreach line $lines {
  puts $stream $line
}
close $stream
puts "handoff sdc: $folder/$name.sdc, [dict size $references] reference registers"
