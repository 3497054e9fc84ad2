# ECO on the routed layout

source [file join [file dirname [info script]] corners.tcl]
set block [ord::get_db_block]
set input [file rootname [file tail $::env(STAGE_INPUT)]]
set started [clock seconds]

# Time every scene on the input's extracted parasitics, which lie beside it
read_scene_parasitics $input $modes $stage_corners
report_slack eco_input

# List the scenes and limits that miss the margins
proc below_margins {} {
  global modes stage_corners eco_setup_margin eco_hold_margin
  set found {}
  foreach mode $modes {
    foreach corner $stage_corners {
      set setup [worst_slack -scene ${mode}_$corner -max]
      set hold [worst_slack -scene ${mode}_$corner -min]
      if {$setup < $eco_setup_margin} {
        lappend found [format "%s %s setup %.3f ns" $mode $corner $setup]
      }
      if {$hold < $eco_hold_margin} {
        lappend found [format "%s %s hold %.3f ns" $mode $corner $hold]
      }
    }
  }
  foreach {count limit} [list [sta::max_slew_violation_count] slew [sta::max_capacitance_violation_count] capacitance] {
    if {$count > 0} {
      lappend found "$count $limit violations"
    }
  }
  return $found
}

# List the signal nets that have pins but no wires
proc unrouted_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend found [$net getName]
    }
  }
  return $found
}

# Record each cell's master and place, and each signal net's pins
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [cell_state $inst]
  }
  return $states
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    }
  }
  return $pins
}

# Write the layout, then check, extract and time it, and end with the
# summary. Extraction drops the router's patches, so it comes last.
# Add each metal patch of eco_metal_patches to its net's wiring. A patch
# fills a hole that the router left enclosed in one net's wires under the
# kit's minimum hole area, a rule that the router does not check.
proc add_metal_patches {} {
  global eco_metal_patches
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set tech [[ord::get_db] getTech]
  foreach patch $eco_metal_patches {
    lassign $patch layer_name net_name x1 y1 x2 y2
    set net [$block findNet $net_name]
    set layer [$tech findLayer $layer_name]
    if {$net eq "NULL" || $layer eq "NULL"} {
      error "eco: metal patch on $layer_name of $net_name: no such net or layer in the layout"
    }
    set wire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $wire $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}] DRCFILL
    puts "eco: $layer_name patch ($x1, $y1) to ($x2, $y2) on $net_name"
  }
}

proc finish_eco {summary extract} {
  global flow_dir fill_masters modes stage_corners view_corners input started
  add_metal_patches
  save_stage 7_eco -verilog -remove_cells $fill_masters

  # Count router and antenna violations
  drt::check_drc -output_file $flow_dir/7_eco_drc.rpt
  set channel [open $flow_dir/7_eco_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  set antennas [check_antennas -report_file $flow_dir/7_eco_antennas.rpt]

  # Extract a changed layout, and keep the parasitics of an unchanged one
  if {$extract} {
    extract_corners 7_eco $view_corners
  } else {
    foreach corner $view_corners {
      file copy -force $flow_dir/${input}_$corner.spef $flow_dir/7_eco_$corner.spef
    }
  }
  read_scene_parasitics 7_eco $modes $stage_corners

  # Report timing and limits in every scene
  report_slack eco
  write_timing_reports 7_eco
  foreach miss [below_margins] {
    puts "eco: still to repair: $miss"
  }

  puts "eco: $violations router violations, $antennas antenna violations"
  puts $summary
  puts [format "eco: %d s" [expr {[clock seconds] - $started}]]
  if {$violations > 0 || $antennas > 0} {
    error "eco: layout left with $violations router and $antennas antenna violations"
  }
}

# Clock pins to put a delay buffer in front of, each with the buffer's master
proc clock_delays_due {} {
  global eco_clock_delays
  set due {}
  foreach {name master} $eco_clock_delays {
    set pins [get_pins -quiet $name]
    if {[llength $pins] != 1} {
      error "eco: clock pin $name to delay is not in the layout"
    }
    set driver [[[sta::sta_to_db_pin $pins] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match eco_clock_delay* [[$driver getInst] getName]]} {
      lappend due $pins $master
    }
  }
  return $due
}

# Leave a layout that needs nothing as it is, with its parasitics
set misses [below_margins]
if {[clock_delays_due] ne ""} {
  lappend misses "[expr {[llength [clock_delays_due]] / 2}] clock pins to delay"
}
set unrouted [unrouted_nets]
if {$misses eq "" && $unrouted eq ""} {
  finish_eco "eco: nothing to repair" 0
  exit
}
foreach miss $misses {
  puts "eco: to repair: $miss"
}
if {$unrouted ne ""} {
  puts "eco: to route: [llength $unrouted] nets without wires"
}

# Take out the fill. remove_fillers takes only the spacer class, so the
# decap cells, which are of class core, go by their master.
remove_fillers
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [concat $decap_masters $fill_masters]} {
    odb::dbInst_destroy $inst
  }
}

# Repair limits, setup and hold in every scene, then legalize with every
# unchanged cell locked, so that only new, resized and moved cells take new
# sites, and route again each net whose pins or cells changed, with the nets
# that had no wires. Return the names of the rerouted nets.
proc repair_round {unrouted} {
  global signal_layers clock_layers layer_adjustments npc_notch_masters npc_notch_mirrored eco_setup_margin eco_hold_margin
  global diode_master antenna_margin eco_antenna_rounds flow_dir
  set block [ord::get_db_block]
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  set_placement_padding -masters $npc_notch_masters -left 1 -right $npc_notch_mirrored
  set cells_before [cell_states]
  set pins_before [net_pins]
  global_route -start_incremental
  foreach {pin master} [clock_delays_due] {
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set dbu [$block getDefUnits]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set net [sta::db_net_to_sta [$iterm getNet]]
    unset_dont_touch $net

    # A clock tree buffer is held as the tree stage left it, and the buffer
    # cannot go in front of it until that hold is lifted
    set load [$iterm getInst]
    set held [$load isDoNotTouch]
    if {$held} {
      unset_dont_touch [sta::db_inst_to_sta $load]
    }
    set delay [insert_buffer -buffer_cell $master -load_pins $pin -location $location \
      -buffer_name eco_clock_delay -net_name eco_clock_delay]
    if {$held} {
      set_dont_touch [sta::db_inst_to_sta $load]
    }
    set_dont_touch $net
    set_dont_touch $delay
    set_dont_touch [sta::db_net_to_sta [[[sta::sta_to_db_inst $delay] findITerm X] getNet]]
    puts "eco: [get_full_name $pin] behind [get_full_name $delay] ($master)"
  }
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Drop the padding, which the fill is free to use, as the final stage does
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  set_placement_padding -masters $npc_notch_masters -left 0 -right 0

  set changed [dict create]
  dict for {name state} [cell_states] {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
      dict set changed $name 1
    }
  }
  set pins_after [net_pins]
  set rerouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set reroute [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]}]
    foreach iterm [$net getITerms] {
      if {[dict exists $changed [[$iterm getInst] getName]]} {
        set reroute 1
      }
    }
    if {$reroute || $name in $unrouted} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend rerouted $name
    }
  }
  global_route -end_incremental -congestion_report_file $flow_dir/7_eco_congestion.rpt
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $flow_dir/7_eco_route_drc.rpt

  # Repair antennas on the new wires, and route again after each repair
  for {set round 1} {$round <= $eco_antenna_rounds} {incr round} {
    if {[check_antennas] == 0} {
      break
    }
    repair_antennas $diode_master -ratio_margin $antenna_margin
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
      -output_drc $flow_dir/7_eco_route_drc.rpt
  }
  return $rerouted
}

# Repair in rounds. From the second on, a round starts from the extraction
# of the last one's wires and runs only while something still misses.
set cells_first [cell_states]
set rerouted_nets [dict create]
for {set round 1} {$round <= $eco_repair_rounds} {incr round} {
  if {$round > 1} {
    extract_corners 7_eco_round $stage_corners
    read_scene_parasitics 7_eco_round $modes $stage_corners
    set misses [below_margins]
    if {$misses eq ""} {
      break
    }
    foreach miss $misses {
      puts "eco: round $round to repair: $miss"
    }
  }
  foreach name [repair_round $unrouted] {
    dict set rerouted_nets $name 1
  }
  set unrouted {}
}
set rerouted [dict size $rerouted_nets]

# Count the changed cells
set cells_after [cell_states]
set added 0
set resized 0
set moved 0
dict for {name state} $cells_after {
  if {![dict exists $cells_first $name]} {
    incr added
  } elseif {[lindex [dict get $cells_first $name] 0] ne [lindex $state 0]} {
    incr resized
  } elseif {[dict get $cells_first $name] ne $state} {
    incr moved
  }
}
set removed 0
dict for {name state} $cells_first {
  if {![dict exists $cells_after $name]} {
    incr removed
  }
}

# Fill again, with a spacer west of each cell with an npc notch as the final
# stage puts it
place_npc_spacers
filler_placement [concat $decap_masters $fill_masters]
check_placement -verbose
connect_supplies

if {$removed > 0 || $moved > 0} {
  puts "eco: $removed cells removed, $moved moved"
}
finish_eco "eco: $added cells added, $resized resized, $rerouted nets rerouted" 1
