# The lane's clock trunk: a root buffer at the pin, a hub, one branch buffer at the hub for each tap point,
# branches matched in length (with clock_relays, a relay buffer halfway and both halves matched), and a tap
# buffer at the middle of each register cluster. The tree builder
# then builds below the taps only.

proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# a list cut into parts of nearly equal count, in the order of one coordinate
proc split_even {items parts axis} {
  set sorted [lsort -integer -index $axis $items]
  set total [llength $sorted]
  set result {}
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $total / $parts}]
    set last [expr {($part + 1) * $total / $parts - 1}]
    lappend result [lrange $sorted $first $last]
  }
  return $result
}

proc new_clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# The tap points: the west datapath in columns and rows, the band under the banks in spans, each with nearly
# the same number of registers. Items are lists of a clock pin, its x and y, and more.
proc clock_tap_groups {items band_x west_columns west_rows band_spans} {
  set west {}
  set band {}
  foreach item $items {
    if {[lindex $item 1] < $band_x} {
      lappend west $item
    } else {
      lappend band $item
    }
  }
  set groups {}
  foreach column [split_even $west $west_columns 1] {
    foreach cell [split_even $column $west_rows 2] {
      lappend groups $cell
    }
  }
  foreach span [split_even $band $band_spans 1] {
    lappend groups $span
  }
  return $groups
}

# the point with the least longest Manhattan way to every tap
proc clock_hub_location {points} {
  set us {}
  set vs {}
  foreach point $points {
    lassign $point x y
    lappend us [expr {$x + $y}]
    lappend vs [expr {$x - $y}]
  }
  set u [expr {([tcl::mathfunc::min {*}$us] + [tcl::mathfunc::max {*}$us]) / 2.0}]
  set v [expr {([tcl::mathfunc::min {*}$vs] + [tcl::mathfunc::max {*}$vs]) / 2.0}]
  list [expr {($u + $v) / 2.0}] [expr {($u - $v) / 2.0}]
}

# Every register of the port's clock, those behind clock gates included, with its place and gate.
proc clock_registers {port_net} {
  set registers {}
  foreach iterm [clock_sinks $port_net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [[$iterm getMTerm] getName] ne "CLK"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] on [$port_net getName] is no register or gate clock pin"
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      foreach gated [clock_sinks [[$inst findITerm GCLK] getNet]] {
        if {[[[$gated getInst] getMaster] isBlock]} {
          error "memory [[$gated getInst] getName] behind clock gate [$inst getName]"
        }
        lappend registers [list $gated {*}[iterm_location $gated] $inst]
      }
    } else {
      lappend registers [list $iterm {*}[iterm_location $iterm] ""]
    }
  }
  return $registers
}

# A gate with registers under several taps gets a copy under each further tap, with the same enables, so that
# the tree under a tap stays within its cluster.
proc gate_for_tap {gate tap_net tap_index registers} {
  set block [ord::get_db_block]
  set xs [lmap item $registers {lindex $item 1}]
  set ys [lmap item $registers {lindex $item 2}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  if {[[$gate findITerm CLK] getNet] eq "NULL"} {
    set copy $gate
  } else {
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_tap$tap_index"]
    foreach pin {ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gate getName]_tap${tap_index}_gclk"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach item $registers {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    incr ::clock_gate_copies
  }
  [$copy findITerm CLK] connect $tap_net
  $copy setLocation [expr {int($x)}] [expr {int($y)}]
  $copy setPlacementStatus PLACED
}

proc build_clock_trunk {clock_port} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $clock_port] getNet]
  set registers [clock_registers $port_net]

  # gates come off the port's net first, and each goes under the tap that holds most of its registers
  set gates {}
  foreach item $registers {
    set gate [lindex $item 3]
    if {$gate ne "" && $gate ni $gates} {
      lappend gates $gate
      [$gate findITerm CLK] disconnect
    }
  }

  # the banks' west edge bounds the band
  set band_x [[$block getDieArea] xMax]
  set bank_bottom [[$block getDieArea] yMax]
  foreach bank [instances_of $::clock_band_macro] {
    set band_x [expr {min($band_x, [[$bank getBBox] xMin])}]
    set bank_bottom [expr {min($bank_bottom, [[$bank getBBox] yMin])}]
  }
  set groups [clock_tap_groups $registers $band_x {*}$::clock_west_taps $::clock_band_taps]

  # tap buffers at the middle of their registers
  set taps {}
  foreach group $groups {
    set xs [lmap item $group {lindex $item 1}]
    set ys [lmap item $group {lindex $item 2}]
    lappend taps [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  lassign [clock_hub_location $taps] hub_x hub_y
  # the hub stays in the rows under the banks when its point falls on one
  if {$hub_x >= $band_x && $hub_y > $bank_bottom - [dbu 2.0]} {
    set hub_y [expr {$bank_bottom - [dbu 2.0]}]
  }

  # root at the pin, hub, and a branch buffer at the hub for each tap
  set pin_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
  set root [new_clock_buffer clk_root $::clock_trunk_buffer [$pin_box xMin] [$pin_box yMax] $port_net]
  set hub [new_clock_buffer clk_hub $::clock_trunk_buffer $hub_x $hub_y [[$root findITerm Y] getNet]]
  set hub_net [[$hub findITerm Y] getNet]
  set branch_nets {}
  set relay_nets {}
  set tap_nets {}
  set ::clock_gate_copies 0
  set index 0
  foreach group $groups tap $taps {
    set branch [new_clock_buffer clk_branch_$index $::clock_branch_buffer $hub_x $hub_y $hub_net]
    set branch_net [[$branch findITerm Y] getNet]
    set relay_net $branch_net
    if {$::clock_relays} {
      lassign $tap tap_x tap_y
      set relay [new_clock_buffer clk_relay_$index $::clock_relay_buffer [expr {($hub_x + $tap_x) / 2}] \
                   [expr {($hub_y + $tap_y) / 2}] $branch_net]
      set relay_net [[$relay findITerm Y] getNet]
      lappend relay_nets [$relay_net getName]
    }
    set tap_buffer [new_clock_buffer clk_tap_$index $::clock_tap_buffer {*}$tap $relay_net]
    set tap_net [[$tap_buffer findITerm Y] getNet]
    set gated [dict create]
    foreach item $group {
      set gate [lindex $item 3]
      if {$gate eq ""} {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $tap_net
      } else {
        dict lappend gated $gate $item
      }
    }
    dict for {gate items} $gated {
      gate_for_tap $gate $tap_net $index $items
    }
    puts [format "clock: tap %d at %.1f %.1f um, %d registers behind %d gates of %d, %.1f um from the hub" $index \
            [microns [lindex $tap 0]] [microns [lindex $tap 1]] [llength $group] [dict size $gated] \
            [llength $gates] [microns [expr {abs([lindex $tap 0] - $hub_x) + abs([lindex $tap 1] - $hub_y)}]]]
    lappend branch_nets [$branch_net getName]
    lappend tap_nets [$tap_net getName]
    incr index
  }
  puts [format "clock: hub at %.1f %.1f um, %d copies of clock gates" [microns $hub_x] [microns $hub_y] \
          $::clock_gate_copies]
  dict create trunk_nets [list [[[$root findITerm Y] getNet] getName] [$hub_net getName]] \
    branch_nets $branch_nets relay_nets $relay_nets tap_nets $tap_nets
}

# A delay stage ahead of a clock pin, beside its cell, on a net of its own
proc clock_stage_ahead {iterm master name} {
  set block [ord::get_db_block]
  set stage [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$stage findITerm A] connect [$iterm getNet]
  [$stage findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net
  $stage setLocation {*}[[$iterm getInst] getLocation]
  $stage setPlacementStatus PLACED
  return $stage
}

# the nets behind the clock gates
proc gated_clock_nets {} {
  set nets {}
  foreach gate [instances_of ICG*] {
    set net [[$gate findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

# the register clock pins below a tap buffer, through the tree's buffers and gates
proc clock_tap_registers {tap} {
  set pins {}
  set nets [list [[$tap findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [clock_sinks $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
        lappend nets [$output getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins "[$inst getName]/CLK"
      }
    }
  }
  return $pins
}

# Each tap's registers are brought toward the latest tap's, midway between early and late arrival, measured
# again each round: a tap more than a delay stage early gets one between its branch and its tap buffer, and one
# more than the tolerance early steps its branch buffer at the hub a size down. Returns the cells changed.
proc balance_clock_taps {sizes tolerance stage_master stage_delay rounds} {
  set block [ord::get_db_block]
  set taps {}
  foreach inst [$block getInsts] {
    if {[regexp {^clk_tap_(\d+)$} [$inst getName]]} {
      lappend taps $inst
    }
  }
  if {![llength $taps]} {
    return {}
  }
  set members [dict create]
  foreach tap $taps {
    dict set members [$tap getName] [get_pins [clock_tap_registers $tap]]
  }
  set resized {}
  set ::clock_delay_stages 0
  for {set round 0} {$round <= $rounds} {incr round} {
    set means [dict create]
    foreach tap $taps {
      set values {}
      foreach pin [dict get $members [$tap getName]] {
        lappend values [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
      }
      dict set means [$tap getName] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    set target [tcl::mathfunc::max {*}[dict values $means]]
    set changed 0
    foreach tap $taps {
      set offset [expr {[dict get $means [$tap getName]] - $target}]
      set branch [$block findInst [string map {clk_tap_ clk_branch_} [$tap getName]]]
      set index [lsearch -exact $sizes [[$branch getMaster] getName]]
      set note ""
      if {$round < $rounds && $offset < -$stage_delay} {
        set stage [clock_stage_ahead [$tap findITerm A] $stage_master \
                     "[$tap getName]_delay_[incr ::clock_delay_stages]"]
        set note ", [$stage getName] ahead of it"
        incr changed
        lappend resized [$stage getName]
      } elseif {$round < $rounds && $offset < -$tolerance && $index > 0} {
        set size [lindex $sizes [expr {$index - 1}]]
        replace_cell [$branch getName] $size
        set note ", [$branch getName] to $size"
        incr changed
        if {[$branch getName] ni $resized} {
          lappend resized [$branch getName]
        }
      }
      puts [format "clock balance %d: %s %+.1f ps from the latest, %.1f ps%s" $round [$tap getName] $offset $target $note]
    }
    if {!$changed} break
  }
  return $resized
}

# The lane's clock arrival from the input of the first cell behind the clock pin: the figures of
# lane_clock_arrival less that input's arrival. Constraints read again keep the driver of their first reading
# on the pin, and the driver's delay follows the root's size, which put 2.8 ps between two lanes' figures
# taken from the pin.
proc lane_view_arrival {} {
  set entry [get_pins -of_objects [get_nets -of_objects [get_ports clk]] -filter "direction == input"]
  if {[llength $entry] != 1} {
    error "the clock pin drives [llength $entry] cells"
  }
  set start [get_property $entry arrival_max_rise]
  set figures [lane_clock_arrival]
  foreach key {mean_ps min_ps max_ps port_mean_ps} {
    dict set figures $key [format %.2f [expr {[dict get $figures $key] - $start}]]
  }
  return $figures
}

# The mean and the port registers are brought to the target's by the size of the root buffer: every size is
# timed, since a smaller root is not always the later one, and the one whose larger offset of the two is least
# is kept. If even the latest is early on both by more than the tolerance, a delay stage goes in between the
# pin and the root and the sizes are timed again. Returns 1 if the root or its feed changed.
proc match_clock_arrival {target sizes stage_master tolerance} {
  set block [ord::get_db_block]
  set root [$block findInst clk_root]
  set start [[$root getMaster] getName]
  set stages 0
  while {1} {
    set best ""
    foreach size $sizes {
      replace_cell [$root getName] $size
      set figures [lane_view_arrival]
      set mean [expr {[dict get $figures mean_ps] - [dict get $target mean_ps]}]
      set port [expr {[dict get $figures port_mean_ps] - [dict get $target port_mean_ps]}]
      set worst [expr {max(abs($mean), abs($port))}]
      puts [format "clock: %s and %d stages, mean %+.1f ps and port registers %+.1f ps from the target" $size \
              $stages $mean $port]
      if {$best eq "" || $worst < [lindex $best 1]} {
        set best [list $size $worst $mean $port]
      }
    }
    lassign $best size worst mean port
    replace_cell [$root getName] $size
    if {$worst <= $tolerance || max($mean, $port) > -$tolerance || $stages >= 2} break
    clock_stage_ahead [$root findITerm A] $stage_master clk_match_[incr stages]
  }
  puts [format "clock: root %s with %d stages, mean %+.1f ps and port registers %+.1f ps from the target" $size \
          $stages $mean $port]
  expr {$stages > 0 || $size ne $start}
}
