# Scan insertion on the database: the router has no scan commands.

proc scan_master_for {master_name} {
  if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(\w+)$} $master_name -> size flavour]} {
    return [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour]
  }
  return NULL
}

proc port_net {name} {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    error "no port $name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $term connect $net
  }
  return $net
}

proc term_net {inst pin} {
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $term connect $net
  }
  return $net
}

# Each DFFHQN becomes the SDFH of its size and threshold under the same name, with SE on scan_en.
# Clock gates whose test pin the netlist ties off take scan_en too, so that shift reaches gated flops.
proc scan_replace_flops {{enable scan_en}} {
  set block [ord::get_db_block]
  set enable_net [port_net $enable]
  set swapped 0
  foreach inst [$block getInsts] {
    set scan_master [scan_master_for [[$inst getMaster] getName]]
    if {$scan_master eq "NULL"} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      set term [$inst findITerm $pin]
      lappend nets $pin [$term getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    incr swapped
  }
  set gates 0
  foreach inst [instances_of ICG*] {
    set term [$inst findITerm SE]
    set net [$term getNet]
    set tied [expr {$net eq "NULL"}]
    if {!$tied} {
      set driver [$net getFirstOutput]
      set tied [expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}]
    }
    if {$tied} {
      if {$net ne "NULL"} {
        $term disconnect
      }
      $term connect $enable_net
      incr gates
    }
  }
  puts "scan: $swapped flops replaced, $gates clock gates given the scan enable"
}

# Orders one group of flops along a U: up the western half in bands, down the eastern half.
proc scan_order {flops band} {
  set xs [lsort -real [lmap inst $flops { lindex [$inst getLocation] 0 }]]
  set split [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int([microns $y] / $band)}]
    if {$x < $split} {
      lappend west [list $row $x $inst]
    } else {
      lappend east [list $row $x $inst]
    }
  }
  set path {}
  foreach {half rows} [list $west -increasing $east -decreasing] {
    set bands [dict create]
    foreach item $half {
      dict lappend bands [lindex $item 0] $item
    }
    set forward 1
    foreach row [lsort -integer $rows [dict keys $bands]] {
      set direction [expr {$forward ? "-increasing" : "-decreasing"}]
      foreach item [lsort -integer $direction -index 1 [dict get $bands $row]] {
        lappend path [lindex $item 2]
      }
      set forward [expr {!$forward}]
    }
  }
  return $path
}

# Drops a port's old driver (the tie cell of the RTL's constant) and gives the port its own net.
proc free_output_port {name} {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  set old [$term getNet]
  if {$old ne "NULL"} {
    $term disconnect
    if {[llength [$old getBTerms]] == 0} {
      set loads 0
      set drivers {}
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        odb::dbNet_destroy $old
        foreach inst $drivers {
          if {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
          }
        }
      }
    }
  }
  set net [odb::dbNet_create $block "[string map {\[ _ \] {}} $name]_chain"]
  $term connect $net
  return $net
}

# Stitches flops into chains by place: equal vertical strips of flops, west to east, one chain each.
# SDFH has only QN, so every stage inverts the shifted data. Flops of one clock only go on a chain together,
# so no chain needs a lock-up latch.
proc scan_stitch_chains {flops chains {band 5.0} {in scan_in} {out scan_out} {buffer BUFx2_ASAP7_75t_L}} {
  set block [ord::get_db_block]
  set flops [lsort -real -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
  }}} $flops]
  set total [llength $flops]
  set count [llength $chains]
  set handle [open $::env(RESULTS_DIR)/scan_chains.txt a]
  for {set index 0} {$index < $count} {incr index} {
    set chain [lindex $chains $index]
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set path [scan_order [lrange $flops $first $last] $band]
    set previous [port_net "$in\[$chain\]"]
    foreach inst $path {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [term_net $inst QN]
    }
    set port_net [free_output_port "$out\[$chain\]"]
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] "scan_out_buffer_$chain"]
    [$driver findITerm A] connect $previous
    [$driver findITerm Y] connect $port_net
    puts $handle "chain $chain $in\[$chain\] $out\[$chain\] [llength $path]"
    foreach inst $path {
      puts $handle "  [$inst getName]"
    }
  }
  close $handle
  puts "scan: $total flops in chains $chains"
}

# The scan input that a net reaches, directly or through the buffers and inverters that repair put on it.
# Cells that repair puts on a scan path: buffers, inverters, clock inverters and hold buffers
set scan_path_cells {^(BUF|INV|CKINV)|^HB[0-9]xp}

proc scan_next_flop {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp $::scan_path_cells [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] > 1} {
    error "net [$net getName] reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

# The flops of one chain, in order, traced from its scan_in port through the SI pins.
proc scan_chain_flops {chain {in scan_in}} {
  set path {}
  set net [[[ord::get_db_block] findBTerm "$in\[$chain\]"] getNet]
  while {[set next [scan_next_flop $net]] ne ""} {
    lappend path $next
    set net [[$next findITerm QN] getNet]
  }
  if {[llength $path] == 0} {
    error "chain $chain: no flop behind $in\[$chain\]"
  }
  return $path
}

# Buffers and inverters left without a load by restitching.
proc remove_unloaded_buffers {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [concat [instances_of BUF*] [instances_of INV*]] {
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $inst
      incr removed
      set again 1
    }
  }
  puts "removed $removed buffers and inverters without a load"
}

# After the clock tree, each chain is reordered so that the flops of one leaf of the tree follow each other, and
# the leaves follow each other from the latest clock to the earliest. A shift step within a leaf sees almost no
# skew, and a step between leaves launches no earlier than it captures, so the shift path needs next to no hold
# padding; the 10 ns shift cycle pays for the longer wires. Members and ends of the chains stay. The timer must
# know the built tree.
proc scan_order_by_leaf {chains {in scan_in} {out scan_out}} {
  set block [ord::get_db_block]
  set handle [open $::env(RESULTS_DIR)/scan_chains.txt w]
  set steps 0
  foreach chain $chains {
    set path [scan_chain_flops $chain $in]
    set leaves [dict create]
    foreach inst $path {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    # latest leaf first, so that each step between leaves goes to an earlier or equal clock
    set arrivals {}
    foreach leaf [dict keys $leaves] {
      set latest 0.0
      foreach pin [get_pins -of_objects [get_nets $leaf] -filter "direction == input"] {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
      }
      lappend arrivals [list $leaf $latest]
    }
    set ordered {}
    foreach item [lsort -real -decreasing -index 1 $arrivals] {
      lappend ordered {*}[dict get $leaves [lindex $item 0]]
    }
    # A chain that ends on a synchroniser's first stage gives that stage scan_out as a second load, which the
    # sign-off's crossings check fails (top chain 34, run trial-3): the latest other flop ends the chain.
    if {[string match *first_stage* [[lindex $ordered end] getName]]} {
      set index [expr {[llength $ordered] - 2}]
      while {$index >= 0 && [string match *first_stage* [[lindex $ordered $index] getName]]} {
        incr index -1
      }
      if {$index < 0} {
        error "chain $chain holds only synchroniser first stages"
      }
      set ordered [concat [lreplace $ordered $index $index] [list [lindex $ordered $index]]]
    }
    # back from scan_out through its buffers and inverters to the pin that the last flop drives
    set last_net [[[lindex $path end] findITerm QN] getNet]
    set port [$block findBTerm "$out\[$chain\]"]
    set net [$port getNet]
    set cells {}
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp $::scan_path_cells [[[$driver getInst] getMaster] getName]]} {
        error "chain $chain: $out\[$chain\] is not driven through buffers or inverters from its last flop"
      }
      set cells [linsert $cells 0 [$driver getInst]]
      set net [[[$driver getInst] findITerm A] getNet]
      if {[$net getName] eq [$last_net getName]} break
    }
    set previous [[[lindex $path 0] findITerm SI] getNet]
    foreach inst $ordered {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [term_net $inst QN]
    }

    # Repair can leave a cell between the last flop and scan_out that also drives a functional load, such as an
    # inverter in front of an output port or of a reset's fanout. The path then carries the chain's new end to
    # scan_out, and a copy of it from the old last flop, as far as the last such load, takes over the functional
    # loads net by net, so that the port keeps its own net.
    set loads {}
    set last_needed -1
    foreach cell $cells next [concat [lrange $cells 1 end] [list ""]] {
      set functional {}
      foreach iterm [[[$cell findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal] || ($next ne "" && [$iterm getInst] eq $next)} continue
        lappend functional $iterm
      }
      lappend loads $functional
      if {[llength $functional]} {
        set last_needed [expr {[llength $loads] - 1}]
      }
    }
    set feed $last_net
    for {set index 0} {$index <= $last_needed} {incr index} {
      set cell [lindex $cells $index]
      set copy [odb::dbInst_create $block [$cell getMaster] "scan_out_driver_${chain}_$index"]
      set copy_net [odb::dbNet_create $block "scan_out_driver_${chain}_${index}_net"]
      [$copy findITerm A] connect $feed
      [$copy findITerm Y] connect $copy_net
      $copy setLocation {*}[$cell getLocation]
      $copy setPlacementStatus PLACED
      foreach iterm [lindex $loads $index] {
        $iterm disconnect
        $iterm connect $copy_net
      }
      set feed $copy_net
    }
    set first [[lindex $cells 0] findITerm A]
    $first disconnect
    $first connect $previous
    if {$last_needed >= 0} {
      puts "scan: chain $chain, the functional loads on its way to $out\[$chain\] move to a copy of [expr {$last_needed + 1}] of its [llength $cells] cells from the old last flop"
    }
    incr steps [expr {[dict size $leaves] - 1}]
    puts $handle "chain $chain $in\[$chain\] $out\[$chain\] [llength $ordered]"
    foreach inst $ordered {
      puts $handle "  [$inst getName]"
    }
  }
  close $handle
  remove_unloaded_buffers
  puts "scan: chains $chains reordered by clock leaf, $steps steps between leaves"
}
