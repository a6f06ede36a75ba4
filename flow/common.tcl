# kit views

proc read_kit_views {vts macros {corner SS}} {
  set platform $::env(PLATFORM_DIR)
  set suffix [dict create LVT L RVT R SLVT SL]
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_[dict get $suffix $vt]_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
  foreach vt $vts {
    foreach lib [list INVBUF_${vt}_${corner}_nldm_220122.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                   AO_${vt}_${corner}_nldm_211120.lib.gz OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib] {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_$lib
    }
  }
  foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

proc load_constraints {sdc} {
  read_sdc $sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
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

# Spreads a group of ports evenly over one stretch of an edge, in the order given.
proc place_pin_group {ports edge from to layer} {
  set die [[ord::get_db_block] getDieArea]
  set count [llength $ports]
  set step [expr {($to - $from) / max($count, 1)}]
  set index 0
  foreach port $ports {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      west  { set location [list [microns [$die xMin]] $along] }
      east  { set location [list [microns [$die xMax]] $along] }
      south { set location [list $along [microns [$die yMin]]] }
      north { set location [list $along [microns [$die yMax]]] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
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
