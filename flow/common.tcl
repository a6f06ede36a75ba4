# kit views

proc read_kit_views {vts macros {corners SS}} {
  set platform $::env(PLATFORM_DIR)
  set suffix [dict create LVT L RVT R SLVT SL]
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_[dict get $suffix $vt]_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }

  # one corner reads plainly; several are named, and each gets its own libraries
  set options {}
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    if {[llength $corners] > 1} {
      set options [list -corner $corner]
    }
    foreach vt $vts {
      foreach lib [list INVBUF_${vt}_${corner}_nldm_220122.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                     AO_${vt}_${corner}_nldm_211120.lib.gz OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib] {
        read_liberty {*}$options $platform/lib/NLDM/asap7sc7p5t_$lib
      }
    }
    # the memory views are typical only and serve every corner
    foreach macro $macros {
      read_liberty {*}$options $platform/lib/NLDM/$macro.lib
    }
  }
}

# The platform's wire values price clock wires at 51 ohm/um, nearly three times the M5 that clocks are routed on,
# so stages past the tree price them as M5 again.
proc load_constraints {sdc} {
  read_sdc $sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[info exists ::clock_wire_layer]} {
    set_wire_rc -clock -layer $::clock_wire_layer
  }
}

# queries

proc instances_of {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command compare_names $found]
}

proc compare_names {a b} {
  string compare -nocase [$a getName] [$b getName]
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# floorplan helpers

proc place_fixed_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

proc add_placement_blockage {x1 y1 x2 y2} {
  odb::dbBlockage_create [ord::get_db_block] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
}

# Spreads a group of ports evenly over one stretch of an edge, in the order given. With a keep-out {period
# from to}, no pin lands where its position modulo the period falls between from and to: supply straps of the
# pin layer that reach the edge at those places would stand too close to the wire that meets the pin. A depth
# gives pins that reach that far into the block.
proc place_pin_group {ports edge from to layer {keep_out {}} {track 0.048} {depth 0}} {
  set die [[ord::get_db_block] getDieArea]
  set count [llength $ports]
  set places {}
  if {[llength $keep_out] == 3} {
    lassign $keep_out period avoid_from avoid_to
    for {set along [expr {$track * ceil($from / $track)}]} {$along < $to} {set along [expr {$along + $track}]} {
      set phase [expr {fmod($along, $period)}]
      if {$phase < $avoid_from || $phase > $avoid_to} {
        lappend places $along
      }
    }
    if {[llength $places] < $count} {
      error "only [llength $places] places for $count pins between $from and $to um"
    }
  }
  set step [expr {($to - $from) / max($count, 1)}]
  set index 0
  foreach port $ports {
    if {[llength $places]} {
      set along [lindex $places [expr {int(($index + 0.5) * [llength $places] / $count)}]]
    } else {
      set along [expr {$from + ($index + 0.5) * $step}]
    }
    switch $edge {
      west  { set location [list [microns [$die xMin]] $along] }
      east  { set location [list [microns [$die xMax]] $along] }
      south { set location [list $along [microns [$die yMin]]] }
      north { set location [list $along [microns [$die yMax]]] }
    }
    set size {}
    if {$depth > 0} {
      set wire [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
      set size [list -pin_size [expr {$edge in {west east} ? [list $depth $wire] : [list $wire $depth]}]]
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary {*}$size
    incr index
  }
}

proc port_bits {pattern} {
  set bits {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$term getName]]} {
      lappend bits [$term getName]
    }
  }
  return [lsort -dictionary $bits]
}

# A row piece too short for the tap step keeps no tap, so it is removed to keep every cell near a tap.
proc remove_short_rows {min_width} {
  set removed 0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[microns [expr {[$box xMax] - [$box xMin]}]] < $min_width} {
      odb::dbRow_destroy $row
      incr removed
    }
  }
  puts "removed $removed rows shorter than $min_width um"
}

# reports

proc std_cell_counts {} {
  set counts [dict create cells 0 taps 0 fill 0 macros 0 slvt 0 area 0.0 macro_area 0.0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set type [$master getType]
    if {[$master isBlock]} {
      dict incr counts macros
      dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
    } elseif {$type eq "CORE_WELLTAP" || $type eq "ENDCAP_PRE" || $type eq "ENDCAP"} {
      dict incr counts taps
      dict set counts area [expr {[dict get $counts area] + $area}]
    } elseif {$type eq "CORE_SPACER" || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
      dict incr counts fill
    } else {
      dict incr counts cells
      dict set counts area [expr {[dict get $counts area] + $area}]
      if {[string match *_SL [$master getName]]} {
        dict incr counts slvt
      }
    }
  }
  return $counts
}

proc report_stage {stage file} {
  set counts [std_cell_counts]
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set free [expr {$core_area - [dict get $counts macro_area]}]
  set handle [open $file w]
  puts $handle "stage $stage"
  puts $handle "cells [dict get $counts cells]"
  puts $handle "taps [dict get $counts taps]"
  puts $handle "macros [dict get $counts macros]"
  puts $handle [format "slvt_share_pct %.2f" [expr {100.0 * [dict get $counts slvt] / max([dict get $counts cells], 1)}]]
  puts $handle [format "cell_area_um2 %.1f" [dict get $counts area]]
  puts $handle [format "core_area_um2 %.1f" $core_area]
  puts $handle [format "macro_area_um2 %.1f" [dict get $counts macro_area]]
  puts $handle [format "utilization_pct %.2f" [expr {100.0 * [dict get $counts area] / $free}]]
  if {[llength [all_clocks]]} {
    puts $handle [format "setup_wns_ps %.1f" [worst_slack -max]]
    puts $handle [format "setup_tns_ps %.1f" [total_negative_slack -max]]
  }
  close $handle
  set handle [open $file]
  puts [read $handle]
  close $handle
}

proc write_stage {stage} {
  set results $::env(RESULTS_DIR)
  write_db $results/$stage.odb
  write_def $results/$stage.def
  write_verilog $results/$stage.v
}

# CI gate: untimed endpoints or ports, misplaced macros and loose supplies stop the flow
proc check_flow_rules {} {
  if {![check_setup -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops -generated_clocks]} {
    error "the constraints leave endpoints or ports untimed"
  }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      error "macro [$inst getName] is not placed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error "macro [$inst getName] lies outside the die"
    }
    foreach other $macros {
      set second [$other getBBox]
      if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
        error "macros [$inst getName] and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  check_placement
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ne "POWER" && $kind ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
  check_power_grid -net VDD
  check_power_grid -net VSS
}

# clock tree helpers

# Memory clock pins come off their nets before the tree is built, so that the tree builder does not put them
# on a macro tree of their own, clocked apart from the registers that feed and read them.
proc detach_macro_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match *clk [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend detached [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
  puts "detached [llength $detached] macro clock pins"
  return $detached
}

# Nets from a register's leaf up through the tree's buffers to the net that a clock gate or the port drives.
proc clock_nets_up {leaf} {
  set nets [list $leaf]
  set net $leaf
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
    lappend nets $net
  }
  return $nets
}

# Each memory clock pin then joins the tree a few levels above the leaves, on its own clock (the port's or a
# gate's), through a buffer of its own that pins standing together share, such as the two banks of a pair. The
# memory is then clocked before the registers around it: its inputs have over 300 ps of setup slack, and its
# 50 ps hold check would otherwise take about four buffers a pin. A pin near a register gets its buffer beside
# that register, as does one far from every register and gap. A bank's clock pin sits at the top of its 84 um edge, where 85 um of M5 and two 25 fF pins would
# cost over 100 ps, so its buffer stands in the short row at the top of the pair's pin gap.
proc attach_macro_clocks {detached buffer_master levels_up {near 10.0}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]

  # pins of one clock within the near distance of each other share a buffer
  set groups {}
  foreach entry $detached {
    lassign $entry inst_name pin_name clock_net
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] gx gy gclock members
      if {$gclock eq $clock_net && abs($gx - $x) + abs($gy - $y) <= [dbu $near]} {
        lset groups $index [list $gx $gy $gclock [concat $members [list $iterm]]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list $x $y $clock_net [list $iterm]]
    }
  }

  set added 0
  foreach group $groups {
    lassign $group pin_x pin_y clock_net members

    # nearest register on the same clock
    set best ""
    set best_distance 1e18
    foreach register [instances_of SDFH*] {
      set leaf [[$register findITerm CLK] getNet]
      if {$leaf eq "NULL"} continue
      set location [$register getLocation]
      set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
      if {$distance >= $best_distance} continue
      set path [clock_nets_up $leaf]
      if {[[lindex $path end] getName] ne $clock_net} continue
      set best_distance $distance
      set best $path
      set best_location $location
    }
    if {$best eq ""} {
      error "no register on $clock_net near the memory clock pins at [microns $pin_x] [microns $pin_y]"
    }
    set feed [lindex $best [expr {min($levels_up, [llength $best] - 1)}]]

    set name "clkbuf_macro_[incr added]"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_clk"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    set names {}
    foreach iterm $members {
      $iterm connect $net
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if {[microns $best_distance] <= $near || ![place_in_gap $buffer $pin_x $pin_y]} {
      $buffer setLocation {*}$best_location
      $buffer setPlacementStatus PLACED
    }
    puts [format "%s from %s clocks %s" $name [$feed getName] [join $names " "]]
  }
  global_connect
}

# A cell in the row of a pin gap just under a point, after the row's first tap, in place of the fillers there;
# 0 where no gap row stands there.
proc place_in_gap {inst x y} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    if {![string match gap_row_* [$row getName]]} continue
    set box [$row getBBox]
    if {$x < [$box xMin] - [dbu 3.0] || $x > [$box xMax] + [dbu 3.0] || $y < [$box yMin] || $y > [$box yMax] + [dbu 1.0]} continue
    foreach hold [$block getInsts] {
      if {[string match "gap_hold_[string range [$row getName] 8 end]_*" [$hold getName]]} {
        odb::dbInst_destroy $hold
      }
    }
    $inst setOrient [$row getOrient]
    set tap_width [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] getWidth]
    $inst setLocation [expr {[$box xMin] + $tap_width}] [$box yMin]
    $inst setPlacementStatus FIRM
    return 1
  }
  return 0
}

proc report_clock_stage {file} {
  report_clock_skew > $file
  report_clock_latency >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_worst_slack -min >> $file
  report_tns -min >> $file
}

# Supply shapes that lie inside a box, removed: wires on the given layers, vias by their lower layer.
proc remove_supply_shapes {x1 y1 x2 y2 wire_layers via_layers} {
  set block [ord::get_db_block]
  set removed 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [[$via getBottomLayer] getName]
          set layers $via_layers
        } else {
          set layer [[$box getTechLayer] getName]
          set layers $wire_layers
        }
        if {$layer ni $layers} continue
        if {[$box xMin] < [dbu $x1] || [$box xMax] > [dbu $x2] || [$box yMin] < [dbu $y1] || [$box yMax] > [dbu $y2]} continue
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
  return $removed
}

# Supply straps on the given layers whose end comes nearer a signal pin of the same layer than the technology
# LEF's spacing table allows, cut back to the end of the first via's metal along them that clears every such pin;
# the vias and pads under the piece cut off go with it. pdngen keeps a strap's end off a pin by the layer's plain
# spacing, not by the spacing that a wide strap needs. A rail that loses a stack must keep one of another strap,
# or the flow stops.
proc cut_strap_ends {layer_names} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set cut 0
  foreach layer_name $layer_names {
    set layer [$tech findLayer $layer_name]
    set level [$layer getRoutingLevel]

    # signal pins of the layer
    set pins {}
    foreach term [$block getBTerms] {
      if {[$term getSigType] in {POWER GROUND}} continue
      foreach bpin [$term getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq $layer_name} {
            lappend pins [list [$term getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    if {![llength $pins]} continue

    # stacks from the lowest strap layer up to this one, and their pads between
    set via_layers {}
    set pad_layers {}
    foreach other [$tech getLayers] {
      if {[$other getType] ne "ROUTING"} continue
      set other_level [$other getRoutingLevel]
      if {$other_level >= 2 && $other_level <= $level} {
        lappend via_layers [$other getName]
      }
      if {$other_level > 2 && $other_level < $level} {
        lappend pad_layers [$other getName]
      }
    }

    foreach name {VDD VSS} {
      set net [$block findNet $name]
      set straps {}
      set vias {}
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} {
            set via [$box getTechVia]
            if {$via eq "NULL"} {
              set via [$box getBlockVia]
            }
            lassign [$box getViaXY] x y
            foreach part [$via getBoxes] {
              if {[$part getTechLayer] ne "NULL" && [[$part getTechLayer] getName] eq $layer_name} {
                lappend vias [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] [expr {$x + [$part xMax]}] \
                  [expr {$y + [$part yMax]}]]
              }
            }
          } elseif {[[$box getTechLayer] getName] eq $layer_name && [$box getWireShapeType] eq "STRIPE"} {
            lappend straps [list $swire $box]
          }
        }
      }

      foreach entry $straps {
        lassign $entry swire strap
        set rect [list [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax]]
        set width [expr {min([$strap dx], [$strap dy])}]
        # indices of the rectangle along the strap and across it
        if {[$strap dy] >= [$strap dx]} {
          lassign {1 3 0 2} low high side_low side_high
        } else {
          lassign {0 2 1 3} low high side_low side_high
        }
        set on_strap {}
        foreach via $vias {
          if {[lindex $via $side_low] >= [lindex $rect $side_low] && [lindex $via $side_high] <= [lindex $rect $side_high]
              && [lindex $via $low] >= [lindex $rect $low] && [lindex $via $high] <= [lindex $rect $high]} {
            lappend on_strap $via
          }
        }

        foreach {end inward} [list $low -increasing $high -decreasing] {
          set outward [expr {$end == $low ? 1 : -1}]
          set old_end [lindex $rect $end]

          # pins that lie out past this end
          set beyond {}
          foreach pin $pins {
            set pin_box [lrange $pin 1 4]
            if {$outward * ([lindex $pin_box $end] - $old_end) < 0} {
              lappend beyond $pin
            }
          }
          if {![llength $beyond]} continue

          # the strap's end, then the outer end of each via's metal on the layer, going in
          set stops [list $old_end]
          foreach via $on_strap {
            lappend stops [lindex $via $end]
          }
          set new_end ""
          set near_pins {}
          foreach stop [lsort -integer -unique $inward $stops] {
            set piece [lreplace $rect $end $end $stop]
            set short {}
            foreach pin $beyond {
              lassign [lrange $pin 1 4] px1 py1 px2 py2
              lassign $piece sx1 sy1 sx2 sy2
              set dx [expr {max($sx1 - $px2, $px1 - $sx2)}]
              set dy [expr {max($sy1 - $py2, $py1 - $sy2)}]
              if {$dx > 0 && $dy > 0} {
                set distance [expr {hypot($dx, $dy)}]
                set run 0
              } else {
                set distance [expr {max($dx, $dy)}]
                set run [expr {-min($dx, $dy)}]
              }
              set pin_width [expr {min($px2 - $px1, $py2 - $py1)}]
              if {$distance < [$layer findV55Spacing [expr {max($width, $pin_width)}] $run]} {
                lappend short [lindex $pin 0]
              }
            }
            if {![llength $short]} {
              set new_end $stop
              break
            }
            if {$stop == $old_end} {
              set near_pins $short
            }
          }
          if {$new_end eq ""} {
            error "no via along the $name strap at [lmap value $rect {microns $value}] clears pins $near_pins"
          }
          if {$new_end == $old_end} continue

          # the piece out past the new end, with the stacks and pads under it
          set far [expr {$end == $low ? $high : $low}]
          set gone [lreplace $rect $far $far $new_end]
          set removed [remove_supply_shapes {*}[lmap value $gone {microns $value}] $pad_layers $via_layers]
          set rect [lreplace $rect $end $end $new_end]
          set shape [$strap getWireShapeType]
          odb::dbSBox_destroy $strap
          set strap [odb::dbSBox_create $swire $layer {*}$rect $shape]
          incr cut

          # every rail under the piece still reaches a strap
          set rails {}
          set stacks {}
          foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
              if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                  set via [$box getBlockVia]
                }
                if {[[$via getBottomLayer] getRoutingLevel] == 2} {
                  lappend stacks [list [$box xCenter] [$box yCenter]]
                }
              } elseif {[[$box getTechLayer] getRoutingLevel] == 2 && [$box getWireShapeType] eq "FOLLOWPIN"} {
                lassign $gone gx1 gy1 gx2 gy2
                if {[$box xMin] < $gx2 && [$box xMax] > $gx1 && [$box yMin] < $gy2 && [$box yMax] > $gy1} {
                  lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
              }
            }
          }
          set fewest ""
          foreach rail $rails {
            lassign $rail rx1 ry1 rx2 ry2
            set feeds 0
            foreach stack $stacks {
              lassign $stack x y
              if {$x >= $rx1 && $x <= $rx2 && $y >= $ry1 && $y <= $ry2} {
                incr feeds
              }
            }
            if {$feeds == 0} {
              error "$name rail at y [microns [expr {($ry1 + $ry2) / 2}]] um has no stack left"
            }
            if {$fewest eq "" || $feeds < $fewest} {
              set fewest $feeds
            }
          }
          puts [format "strap end: %s %s %.3f-%.3f um cut from %.3f to %.3f um for %s, %d shapes removed" \
            $name $layer_name [microns [lindex $rect $side_low]] [microns [lindex $rect $side_high]] \
            [microns $old_end] [microns $new_end] [join $near_pins " "] $removed]
          puts [format "strap end: %d rails under the piece, each with %s stacks or more" [llength $rails] \
            [expr {$fewest eq "" ? "no" : $fewest}]]
        }
      }
    }
  }
  return $cut
}

# Hold repair, with the hold buffers that other repairs leave alone.
proc repair_hold {margin} {
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $::hold_cells
}

# Drivers of nets that miss a slew limit, a step up each round for up to three rounds: buffers and hold buffers
# along BUFx4, x8, x12f, x16f and x24, inverters along INVx4, x8, x11 and x13, scan flops to SDFHx4, of the same
# threshold. Left to repair_design, such a round on the routed top buffered thousands of nets over the lanes for
# its own aim on edges over blocks.
proc upsize_slow_drivers {} {
  # each kind's sizes from small to large, and the sizes it steps to
  set orders {
    BUF {HB1xp67 HB2xp67 HB3xp67 HB4xp67 BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
    INV {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
    SDFH {SDFHx1 SDFHx2 SDFHx3 SDFHx4}
  }
  set steps {BUFx4 BUFx8 BUFx12f BUFx16f BUFx24 INVx4 INVx8 INVx11 INVx13 SDFHx4}
  set resized 0
  for {set round 0} {$round < 3} {incr round} {
    with_output_to_variable report { report_check_types -max_slew -violators }
    set stepped {}
    foreach line [split $report \n] {
      set pin_name [lindex $line 0]
      set pattern [string map {[ \[ ] \]} $pin_name]
      if {$pin_name eq "" || [llength [set pins [get_pins -quiet $pattern]]] == 0} continue
      set net [get_nets -of_objects $pins]
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        if {[lsearch -exact $stepped [$inst getName]] >= 0} continue
        set master [[$inst getMaster] getName]
        set bigger ""
        if {[regexp {^(HB\dxp67|BUFx\w+|INVx\w+|SDFHx\d)_ASAP7_75t_(\w+)$} $master -> size flavour]} {
          set kind [expr {[string match INV* $size] ? "INV" : [string match SDFH* $size] ? "SDFH" : "BUF"}]
          set order [dict get $orders $kind]
          foreach candidate [lrange $order [expr {[lsearch -exact $order $size] + 1}] end] {
            if {$candidate in $steps} {
              set bigger ${candidate}_ASAP7_75t_$flavour
              break
            }
          }
        }
        if {$bigger eq ""} {
          puts "slew: $pin_name is driven by [$inst getName] ($master), left as it is"
          continue
        }
        replace_cell [$inst getName] $bigger
        puts "slew: [$inst getName] $master to $bigger for $pin_name"
        lappend stepped [$inst getName]
        incr resized
      }
    }
    if {![llength $stepped]} break
  }
  return $resized
}

# Late clock arrival at the scan flops of clk: their mean, least and most, and the mean over the flops that a
# data port reaches or that reach one (scan and reset ports left out), in ps.
proc lane_clock_arrival {} {
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[string match *SDFH* [get_full_name [[$pin instance] cell]]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {![llength $arrivals]} {
    error "no register clock arrivals"
  }
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_full_name $port]] && [get_full_name $port] ne "rst_n"} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set port_cells [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
    [get_fanin -to $outputs -startpoints_only -only_cells]]
  set port_arrivals [dict create]
  foreach cell $port_cells {
    set name [get_full_name $cell]
    set pin [get_pins -quiet $name/CLK]
    if {$name ne "" && [llength $pin] && [string match *SDFH* [get_full_name [$cell cell]]]} {
      dict set port_arrivals $name [get_property $pin arrival_max_rise]
    }
  }
  set port_arrivals [dict values $port_arrivals]
  if {![llength $port_arrivals]} {
    error "no port register clock arrivals"
  }
  dict create registers [llength $arrivals] \
    mean_ps [format %.2f [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]] \
    min_ps [format %.2f [tcl::mathfunc::min {*}$arrivals]] max_ps [format %.2f [tcl::mathfunc::max {*}$arrivals]] \
    port_registers [llength $port_arrivals] \
    port_mean_ps [format %.2f [expr {[tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals]}]]
}

# The detailed route with the design's routing layers, its markers written to FILE.
proc route_detailed {file} {
  detailed_route -output_drc $file -bottom_routing_layer $::min_route_layer \
    -top_routing_layer $::max_route_layer -verbose 1
}

# Parasitics from a file for every corner of the session. Read once without a corner, they served the slow
# corner only, and the fast corner's hold read 8 ps better than the flat timing's, a corner at a time.
proc read_parasitics {file} {
  if {[llength $::corners] > 1} {
    foreach corner $::corners {
      read_spef -corner $corner $file
    }
  } else {
    read_spef $file
  }
}

# An ECO's cells routed: the detailed route again, the fillers back, the wires extracted for every corner.
proc eco_route {} {
  set results $::env(RESULTS_DIR)
  route_detailed $results/eco_drc.rpt
  filler_placement $::fill_masters
  global_connect
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $results/eco_after.spef
  read_parasitics $results/eco_after.spef
}

# An ECO round on a routed database: the fillers out, the edits (a script run at the top level), placement and
# the incremental global route, then the detailed route and extraction.
proc eco_round {edits} {
  remove_fillers
  global_route -start_incremental
  uplevel #0 $edits
  detailed_placement
  global_route -end_incremental
  eco_route
}

# A routed stage's extracted parasitics, paths at both ends, clock and figures, on the parasitics just extracted.
proc report_routed_stage {stage} {
  set results $::env(RESULTS_DIR)
  write_spef $results/$stage.spef
  read_parasitics $results/$stage.spef
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $results/${stage}_paths.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $results/${stage}_hold_paths.rpt
  report_clock_stage $results/${stage}_clock.rpt
  report_stage $stage $results/$stage.rpt
}
