# Mean clock arrival at the lanes' registers (lane pin plus the lane's own mean from its pin) less that at the
# top's registers, ps.
proc clock_offset {} {
  set stream [open $::lane_results/clock_arrival.txt]
  set lane_mean [dict get [read $stream] mean_ps]
  close $stream
  set lanes [lmap lane [instances_of rfft_lane] {get_property [get_pins [$lane getName]/clk] arrival_max_rise}]
  set registers {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[string match *SDFH* [get_full_name [[$pin instance] cell]]]} {
      lappend registers [get_property $pin arrival_max_rise]
    }
  }
  set lane_arrival [expr {[tcl::mathop::+ {*}$lanes] / [llength $lanes] + $lane_mean}]
  set top_arrival [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  puts [format "clk: lane registers at %.1f ps, top registers at %.1f ps on average" $lane_arrival $top_arrival]
  expr {$lane_arrival - $top_arrival}
}

# Mean clock arrival at the lanes' registers: the lane pins' mean plus the lane's own mean from its pin, ps.
proc lane_register_arrival {} {
  set stream [open $::lane_results/clock_arrival.txt]
  set lane_mean [dict get [read $stream] mean_ps]
  close $stream
  set lanes [lmap lane [instances_of rfft_lane] {get_property [get_pins [$lane getName]/clk] arrival_max_rise}]
  expr {[tcl::mathop::+ {*}$lanes] / [llength $lanes] + $lane_mean}
}

# late clock arrival at each lane's clock pin, by lane instance name
proc lane_pin_arrivals {} {
  set arrivals [dict create]
  foreach lane [instances_of rfft_lane] {
    dict set arrivals [$lane getName] [get_property [get_pins [$lane getName]/clk] arrival_max_rise]
  }
  return $arrivals
}

proc lane_pin_spread {} {
  set values [dict values [lane_pin_arrivals]]
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# A delay stage between a lane's clock pin and the tree's leaf that drives it, in the channel or strip under
# the pin; detailed placement makes it legal.
proc delay_lane_pin {lane master} {
  set block [ord::get_db_block]
  set pin [$lane findITerm clk]
  set index 1
  while {[$block findInst clk_[$lane getName]_delay_$index] ne "NULL"} {
    incr index
  }
  set name clk_[$lane getName]_delay_$index
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm A] connect [$pin getNet]
  [$inst findITerm Y] connect $net
  $pin disconnect
  $pin connect $net
  set box [$pin getBBox]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] - [dbu 3.0]}]
  $inst setPlacementStatus PLACED
  return $inst
}

# The tree builder balances the top's registers to each lane's latest register, from the lane's timing view.
# Lane pins early against the latest pin by more than the tolerance get a delay stage, one a round; the
# tolerance is near one stage's delay, since a finer one only moves the latest pin up round after round. Then
# every lane pin gets a stage while the lanes' mean register arrival is ahead of the top's by more than half a
# stage.
proc balance_lane_clocks {master half_step tolerance estimate} {
  for {set round 0} {$round < 3} {incr round} {
    set arrivals [lane_pin_arrivals]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set added {}
    foreach lane [instances_of rfft_lane] {
      if {$latest - [dict get $arrivals [$lane getName]] > $tolerance} {
        delay_lane_pin $lane $master
        lappend added [$lane getName]
      }
    }
    puts [format "clk: lane pins %.1f ps apart; delay stages at %s" [lane_pin_spread] \
      [expr {[llength $added] ? [join $added] : "none"}]]
    if {![llength $added]} break
    detailed_placement
    eval $estimate
  }
  for {set round 0} {$round < 4} {incr round} {
    set lanes_early [expr {-[clock_offset]}]
    if {$lanes_early <= $half_step} break
    foreach lane [instances_of rfft_lane] {
      delay_lane_pin $lane $master
    }
    puts [format "clk: lanes %.1f ps ahead of the top; a delay stage at every lane pin" $lanes_early]
    detailed_placement
    eval $estimate
  }
}

# Leaf buffers of the top's tree whose registers the clock reaches early get a delay stage ahead of them, one a
# round. Early is against the given percentile of the leaves' mean arrivals, or against the floor where that is
# later, such as the lanes' mean register arrival.
proc balance_top_leaves {master half_step percentile rounds {floor 0}} {
  set block [ord::get_db_block]
  for {set round 0} {$round < $rounds} {incr round} {
    set leaves [dict create]
    foreach pin [all_registers -clock clk -clock_pins] {
      if {![string match *SDFH* [get_full_name [[$pin instance] cell]]]} continue
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] != 1} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      dict lappend leaves [$inst getName] [get_property $pin arrival_max_rise]
    }
    set means {}
    dict for {name arrivals} $leaves {
      lappend means [list $name [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
    }
    set sorted [lsort -real -index 1 $means]
    set target [expr {max($floor, [lindex $sorted [expr {int($percentile / 100.0 * ([llength $sorted] - 1))}] 1])}]
    set delayed 0
    foreach entry $sorted {
      lassign $entry name mean
      if {$target - $mean <= $half_step} break
      set inst [$block findInst $name]
      set input [$inst findITerm A]
      set index 1
      while {[$block findInst ${name}_delay_$index] ne "NULL"} {
        incr index
      }
      set stage [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_delay_$index]
      set net [odb::dbNet_create $block ${name}_delay_${index}_clk]
      $net setSigType CLOCK
      [$stage findITerm A] connect [$input getNet]
      [$stage findITerm Y] connect $net
      $input disconnect
      $input connect $net
      $stage setLocation {*}[$inst getLocation]
      $stage setPlacementStatus PLACED
      incr delayed
    }
    puts [format "clk: %d leaves of the top, %.1f ps apart, %d delayed to within %.1f ps of %.1f ps" \
      [llength $sorted] [expr {[lindex $sorted end 1] - [lindex $sorted 0 1]}] $delayed $half_step $target]
    if {!$delayed} break
  }
}

# The delay stages move a lane pin in steps of one stage, so the pins stay up to the tolerance apart. Each lane
# pin earlier than the latest by more than the trim tolerance then gets, for the stage that drives it, the one
# of the given cells that brings its arrival nearest to the latest pin's, among those that keep the pin's slew
# within the limit.
proc trim_lane_pins {masters tolerance slew_limit} {
  set arrivals [lane_pin_arrivals]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set trimmed {}
  foreach lane [instances_of rfft_lane] {
    set name [$lane getName]
    if {$latest - [dict get $arrivals $name] <= $tolerance} continue
    set driver [[[$lane findITerm clk] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clk_${name}_delay_* [[$driver getInst] getName]]} continue
    set stage [[$driver getInst] getName]
    set pin [get_pins $name/clk]
    set best [[[$driver getInst] getMaster] getName]
    set best_error [expr {abs($latest - [dict get $arrivals $name])}]
    foreach master $masters {
      replace_cell $stage $master
      set arrival [get_property $pin arrival_max_rise]
      set slew [get_property $pin slew_max_rise]
      if {$slew <= $slew_limit && abs($latest - $arrival) < $best_error} {
        set best $master
        set best_error [expr {abs($latest - $arrival)}]
      }
    }
    replace_cell $stage $best
    lappend trimmed "$name $best"
  }
  puts [format "clk: lane pins %.1f ps apart after trimming %s" [lane_pin_spread] \
    [expr {[llength $trimmed] ? [join $trimmed ", "] : "none"}]]
}
