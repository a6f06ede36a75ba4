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
  set net [odb::dbNet_create $block "${name}_chain"]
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
