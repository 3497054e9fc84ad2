# Clock trees

source [file join [file dirname [info script]] setup.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc find_inst {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no instance matches $pattern"
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Pick a place for a buffer that drives a group of pins: the centroid, or,
# where that falls on a macro, the pin nearest to it
proc buffer_location {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [pin_location $iterm] pin_x pin_y
    set x [expr {$x + $pin_x / [llength $iterms]}]
    set y [expr {$y + $pin_y / [llength $iterms]}]
  }
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && $x * $dbu >= [$box xMin] && $x * $dbu <= [$box xMax] &&
        $y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} {
      set best ""
      foreach iterm $iterms {
        lassign [pin_location $iterm] pin_x pin_y
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set nearest [list $pin_x $pin_y]
        }
      }
      return $nearest
    }
  }
  return [list $x $y]
}

# Put one clock buffer in front of a group of pins
proc drive_group {iterms master name} {
  set pins [lmap iterm $iterms {sta::db_to_sta_pin $iterm}]
  set buffer [insert_buffer -buffer_cell $master -load_pins $pins -location [buffer_location $iterms] \
    -buffer_name $name -net_name $name]
  return [sta::sta_to_db_inst $buffer]
}

# Cut a list of {iterm x y} into the given number of groups of near equal
# count, halving the largest group across its longer side each time
proc partition {nodes parts} {
  set groups [list $nodes]
  while {[llength $groups] < $parts} {
    set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]
    set largest [lindex $groups 0]
    if {[llength $largest] < 2} {
      break
    }
    set groups [concat [lrange $groups 1 end] [split_sinks $largest [expr {[llength $largest] - 1}] 1e9]]
  }
  return $groups
}

# Build a subtree over a group of leaf drivers, one buffer for each level
# given by its fanout, and return the input of its top buffer. Bottom groups
# that hold too many leaf drivers or reach too far are split further, since
# one such group inside the SRAM stack set the whole tree's latency.
proc build_subtree {nodes fanouts name} {
  global cts_tree_buffer tree_cells bottom_cells cts_bottom_sinks cts_bottom_span
  if {$fanouts ne ""} {
    set parts [partition $nodes [lindex $fanouts 0]]
    if {[llength $fanouts] == 1} {
      set parts [concat {*}[lmap part $parts {split_sinks $part $cts_bottom_sinks $cts_bottom_span}]]
    }
    set inputs {}
    set index 0
    foreach part $parts {
      set input [build_subtree $part [lrange $fanouts 1 end] ${name}_$index]
      lappend inputs [list $input {*}[pin_location $input]]
      incr index
    }
    set nodes $inputs
  }
  set buffer [drive_group [lmap node $nodes {lindex $node 0}] $cts_tree_buffer $name]
  lappend tree_cells $buffer
  if {$fanouts eq ""} {
    lappend bottom_cells $buffer
  }
  return [$buffer findITerm A]
}

# Build the tree of one clock from its controller's mux, top down. The unit
# clock gates are the leaf drivers, joined by leaf buffers over the ungated
# registers and SRAM clock pins. Every leaf driver lies the same number
# of levels below the mux, and each top group gets its own root beside the
# mux, which saves the level of a single root. A top group that reaches too
# far is split again, so that the channels inside the SRAM stack get trunks
# of their own.
proc build_tree {clock root_net root_count fanouts} {
  global clock_gate_masters cts_leaf_sinks cts_leaf_span cts_tree_buffer cts_top_span tree_cells cts_top_min_drivers top_nets
  global cts_far_split cts_ring_min_drivers
  set registers {}
  set drivers {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set root_location [pin_location $iterm]
      continue
    }
    set inst [$iterm getInst]
    set node [list $iterm {*}[pin_location $iterm]]
    if {[string match $clock_gate_masters [[$inst getMaster] getName]]} {
      lappend drivers $node
    } else {
      lappend registers $node
    }
  }
  set index 0
  foreach group [split_sinks $registers $cts_leaf_sinks $cts_leaf_span] {
    set buffer [drive_group [lmap node $group {lindex $node 0}] $cts_tree_buffer ${clock}_leaf_$index]
    lappend tree_cells $buffer
    set input [$buffer findITerm A]
    lappend drivers [list $input {*}[pin_location $input]]
    incr index
  }
  set index 0
  set parts [concat {*}[lmap part [partition $drivers $root_count] {split_sinks $part 1e9 $cts_top_span}]]
  set min_drivers $cts_top_min_drivers
  if {$clock eq "clk_ring" && $cts_ring_min_drivers ne ""} {
    set min_drivers $cts_ring_min_drivers
  }
  if {$min_drivers > 0} {
    set parts [merge_small_groups $parts $min_drivers $cts_top_span]
  }
  if {$cts_far_split ne ""} {
    set parts [split_far_groups $parts $root_location {*}$cts_far_split]
  }
  foreach part $parts {
    puts [format "cts: %s top group %d, %d leaf drivers, span %.0f um, centre (%.0f, %.0f)" $clock $index [llength $part] \
      [group_span $part] {*}[group_centre $part]]
    set input [build_subtree $part $fanouts ${clock}_tree_$index]
    set root [insert_buffer -buffer_cell $cts_tree_buffer -load_pins [sta::db_to_sta_pin $input] \
      -location $root_location -buffer_name ${clock}_root_$index -net_name ${clock}_root_$index]
    lappend tree_cells [sta::sta_to_db_inst $root]
    lappend top_nets($clock) [[[sta::sta_to_db_inst $root] findITerm X] getNet] [[[$input getInst] findITerm X] getNet]
    incr index
  }
  puts "cts: $clock tree over [llength $drivers] leaf drivers, [llength $registers] of its registers ungated"
}

# Merge each top group of fewer than min_count leaf drivers into the group
# whose centre lies nearest to its own, smallest first, where the merged
# group stays within max_span um of half perimeter. Each top group gets a
# root buffer on the controller's mux, so small groups load the mux for few
# registers.
proc group_centre {part} {
  set xs [lmap node $part {lindex $node 1}]
  set ys [lmap node $part {lindex $node 2}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc group_span {part} {
  set xs [lmap node $part {lindex $node 1}]
  set ys [lmap node $part {lindex $node 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc merge_small_groups {parts min_count max_span} {
  set kept {}
  while {$parts ne ""} {
    set parts [lsort -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $parts]
    set small [lindex $parts 0]
    set parts [lrange $parts 1 end]
    if {[llength $small] >= $min_count} {
      lappend kept $small
      continue
    }
    lassign [group_centre $small] x y
    set best ""
    foreach others [list $parts $kept] list_name {parts kept} {
      for {set index 0} {$index < [llength $others]} {incr index} {
        set other [lindex $others $index]
        if {[group_span [concat $other $small]] > $max_span} {
          continue
        }
        lassign [group_centre $other] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set target [list $list_name $index]
        }
      }
    }
    if {$best eq ""} {
      lappend kept $small
      continue
    }
    lassign $target list_name index
    if {$list_name eq "parts"} {
      lset parts $index [concat [lindex $parts $index] $small]
    } else {
      lset kept $index [concat [lindex $kept $index] $small]
    }
  }
  return $kept
}

# Split again each top group whose centre lies more than distance um from
# the root buffers, to at most span um. Its tree buffer sits at the centre,
# so a wide group far out drives long nets at the end of a long trunk.
proc split_far_groups {parts root_location distance span} {
  lassign $root_location root_x root_y
  set kept {}
  foreach part $parts {
    lassign [group_centre $part] x y
    if {abs($x - $root_x) + abs($y - $root_y) > $distance} {
      lappend kept {*}[split_sinks $part 1e9 $span]
    } else {
      lappend kept $part
    }
  }
  return $kept
}

# Mean rising arrival over the pins that have one
proc mean_arrival {pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend arrivals $arrival
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Latest arrival at the outputs of the leaf drivers behind one tree buffer
proc leaf_arrival {buffer} {
  set latest 0.0
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output $iterm
    foreach pin {GCLK X} {
      if {[$inst findITerm $pin] ne "NULL"} {
        set output [$inst findITerm $pin]
      }
    }
    set latest [expr {max($latest, [mean_arrival [list [sta::db_to_sta_pin $output]]])}]
  }
  return $latest
}

# Balance the leaf drivers of one clock: put delay buffers in front of each
# bottom tree buffer whose leaf drivers switch early, in two passes. The aim
# may stay a margin below the latest branch, because the trunk branches come
# out of routing faster than estimated here and the balanced ones do not.
proc balance_tree {clock buffers} {
  global cts_delay_buffer cts_delay_step cts_balance_margin tree_cells
  set added 0
  foreach pass {1 2} {
    estimate_parasitics -placement
    set arrivals [lmap buffer $buffers {leaf_arrival $buffer}]
    set latest [tcl::mathfunc::max {*}$arrivals]
    foreach buffer $buffers arrival $arrivals {
      set count [expr {int(($latest - [dict get $cts_balance_margin $clock] - $arrival) / $cts_delay_step)}]
      lassign [$buffer getLocation] x y
      set dbu [[ord::get_db_block] getDefUnits]
      for {set index 0} {$index < $count} {incr index} {
        set delay [insert_buffer -buffer_cell $cts_delay_buffer -load_pins [sta::db_to_sta_pin [$buffer findITerm A]] \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name ${clock}_delay -net_name ${clock}_delay]
        lappend tree_cells [sta::sta_to_db_inst $delay]
        set buffer [sta::sta_to_db_inst $delay]
        incr added
      }
    }
    detailed_placement
  }
  puts "cts: $clock balanced with $added delay buffers"
}

# Cut a list of {iterm x y} into groups of at most max_count sinks and at
# most max_span um of half perimeter. Each cut falls in the widest gap
# between the middle third of the sinks, along x or y, so that groups do not
# reach across a macro.
proc split_sinks {sinks max_count max_span} {
  set xs [lsort -real [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -real [lmap sink $sinks {lindex $sink 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $sinks] <= $max_count && $width + $height <= $max_span || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set count [llength $sinks]
  set widest -1.0
  foreach axis {1 2} {
    set sorted [lsort -real -index $axis $sinks]
    for {set index [expr {max(1, $count / 3)}]} {$index <= max(1, 2 * $count / 3)} {incr index} {
      set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted $index-1 $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut [list $sorted $index]
      }
    }
  }
  lassign $cut sorted index
  return [concat [split_sinks [lrange $sorted 0 $index-1] $max_count $max_span] \
                 [split_sinks [lrange $sorted $index end] $max_count $max_span]]
}

# Copy a unit clock gate once for each group of its registers. Each copy
# shares the enable and scan enable, drives its group alone and is placed
# among it, so that every gate is a leaf driver of the tree.
proc split_clock_gate {gate max_count max_span} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[pin_location $iterm]]
    }
  }
  set groups [split_sinks $sinks $max_count $max_span]
  set index 0
  foreach group $groups {
    set iterms [lmap sink $group {lindex $sink 0}]
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_leaf$index"]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set leaf_net [odb::dbNet_create $block "[$net getName]_leaf$index"]
      $leaf_net setSigType CLOCK
      [$copy findITerm GCLK] connect $leaf_net
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $leaf_net
      }
    }
    lassign [buffer_location $iterms] x y
    $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $copy setPlacementStatus PLACED
    incr index
  }
  return $index
}

# Split the unit clock gates into leaf drivers
set gate_count 0
set leaf_count 0
foreach inst [$block getInsts] {
  if {[string match $clock_gate_masters [[$inst getMaster] getName]] && ![regexp $occ_pattern [$inst getName]]} {
    incr gate_count
    incr leaf_count [split_clock_gate $inst $clock_gate_leaf_sinks $clock_gate_leaf_span]
  }
}
puts "cts: $gate_count unit clock gates split into $leaf_count leaf drivers"

# Take the SRAMs' port-1 clock pins off the tree. They sit at the far end of
# each macro and port 1 is never selected, so they get their own buffer from
# the port-0 clock once the tree stands. With cts_port1_clocks "rtl" each
# stays as the RTL drives it.
if {$cts_port1_clocks ni {tree rtl}} {
  error "cts_port1_clocks is \"$cts_port1_clocks\", not tree or rtl"
}
set port1_clocks {}
foreach inst [$block getInsts] {
  if {$cts_port1_clocks eq "tree" && [[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk1]
    $iterm disconnect
    lappend port1_clocks $iterm
  }
}

# Buffer each clock port. The controller's own registers stay on this
# buffer, ahead of the controller's gate and mux, and out of the balance.
foreach {clock controller} {clk_dsp u_occ_dsp clk_smp u_occ_smp} {
  set gate [find_inst "^${controller}\[./\]u_clock_gate"]
  lassign [$gate getLocation] x y
  insert_buffer -buffer_cell $cts_root_buffer -net $clock -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name ${clock}_port -net_name ${clock}_port
}

# Size up the clock muxes. Each drives the root buffers of its tree, and at
# mux2_4 the controllers' muxes were the slowest stage ahead of the tree.
set clock_muxes [concat [lmap controller {u_occ_dsp u_occ_smp} {find_inst "^${controller}\[./\]u_clock_mux"}] \
  [find_inst {^u_ring_clock_mux[./]}]]
foreach mux $clock_muxes {
  $mux swapMaster [[ord::get_db] findMaster $clock_mux_master]
  $mux setPlacementStatus PLACED
}

# List the unit clock gates, which repair must leave alone
set leaf_gates {}
foreach inst [$block getInsts] {
  if {[string match $clock_gate_masters [[$inst getMaster] getName]] && ![regexp $occ_pattern [$inst getName]]} {
    lappend leaf_gates [sta::db_inst_to_sta $inst]
  }
}

# Take the ring clock mux's test input off the core tree, to be joined later
set ring_mux [find_inst {^u_ring_clock_mux[./]}]
set ring_test_input [$ring_mux findITerm A1]
set core_root [$ring_test_input getNet]
$ring_test_input disconnect

# Build the core trees from the controllers' muxes
set tree_cells {}
foreach {clock controller} {clk_dsp u_occ_dsp clk_smp u_occ_smp} {
  set bottom_cells {}
  build_tree $clock [[[find_inst "^${controller}\[./\]u_clock_mux"] findITerm X] getNet] $cts_root_count $cts_fanouts
  set bottom($clock) $bottom_cells
}
detailed_placement
foreach controller {u_occ_dsp u_occ_smp} {
  [find_inst "^${controller}\[./\]u_clock_mux"] setPlacementStatus FIRM
}

# Balance the core trees
set_propagated_clock [all_clocks]
foreach clock {clk_dsp clk_smp} {
  balance_tree $clock $bottom($clock)
}

# Build the ring tree from its mux one level shallower than the core trees.
# In capture the ring registers hang below the clk_dsp tree, so the ring's
# own delay counts into clk_dsp's insertion delay there.
if {$cts_ring_mux_place eq "occ"} {
  lassign [pin_location [[find_inst {^u_occ_dsp[./]u_clock_mux}] findITerm X]] x y
  $ring_mux setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  detailed_placement
  $ring_mux setPlacementStatus FIRM
  puts [format "cts: ring clock mux moved beside the clk_dsp controller, to (%.1f, %.1f)" $x $y]
}
set bottom_cells {}
build_tree clk_ring [[$ring_mux findITerm X] getNet] $cts_ring_roots {}
if {$cts_ring_balance} {
  balance_tree clk_ring $bottom_cells
}
detailed_placement

# Join the ring clock mux's test input to the core tree net whose arrival,
# plus the ring tree's own delay, comes nearest the mean core register
# arrival. As a sink of the core tree it would add the ring tree to the core
# tree, and in shift the ring registers would fall outside scan_clk's window.
estimate_parasitics -placement
set ring_input [sta::db_to_sta_pin [$ring_mux findITerm A0]]
set ring_delay [expr {[mean_arrival [all_registers -clock clk_ring -clock_pins]] - [mean_arrival [list $ring_input]]}]
set target [expr {[mean_arrival [all_registers -clock clk_dsp -clock_pins]] - $ring_delay}]
lassign [pin_location $ring_test_input] ring_x ring_y
set best ""
if {$cts_ring_join_at_mux} {
  set nets {}
  set ring_net $core_root
} else {
  set nets [list $core_root]
}
while {$nets ne ""} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [lsearch -exact $cts_buffers [[$inst getMaster] getName]] < 0} {
      continue
    }
    set output [$inst findITerm X]
    lappend nets [$output getNet]
    set arrival [mean_arrival [list [sta::db_to_sta_pin $output]]]
    lassign [pin_location $output] x y
    set cost [expr {abs($arrival - $target) +
                    (abs($x - $ring_x) + abs($y - $ring_y)) * $cts_ring_wire_cost}]
    if {$best eq "" || $cost < $best} {
      set best $cost
      set ring_net [$output getNet]
    }
  }
}
$ring_test_input connect $ring_net
puts [format "cts: ring clock test input joined to %s, aim %.3f ns, ring mux and tree %.3f ns" [$ring_net getName] $target $ring_delay]

# Hang each port-1 clock on two buffers of its own, fed from the net ahead
# of the port-0 leaf buffer: one beside the port-0 pin drives the wire across
# the macro, and one beside the port-1 pin keeps the edge at that pin sharp.
# Both pins of a macro then switch within about one buffer delay.
foreach iterm $port1_clocks {
  set port0 [[$iterm getInst] findITerm clk0]
  set leaf_buffer [[[$port0 getNet] getFirstOutput] getInst]
  $iterm connect [[$leaf_buffer findITerm A] getNet]
  lassign [pin_location $iterm] x y
  set near [insert_buffer -buffer_cell $cts_port1_buffer -load_pins [sta::db_to_sta_pin $iterm] \
    -location [list $x $y] -buffer_name port1_clock -net_name port1_clock]
  lassign [pin_location $port0] x y
  set far [insert_buffer -buffer_cell $cts_tree_buffer -load_pins [get_pins -of_objects $near -filter "direction == input"] \
    -location [list $x $y] -buffer_name port1_clock -net_name port1_clock]
  lappend tree_cells [sta::sta_to_db_inst $near] [sta::sta_to_db_inst $far]
}

# Drive scan_clk into both controllers' muxes from one buffer placed
# where the two branches are of equal length
set scan_pins {}
foreach controller {u_occ_dsp u_occ_smp} {
  lappend scan_pins [pin_location [[find_inst "^${controller}\[./\]u_clock_mux"] findITerm A1]]
}
lassign $scan_pins dsp_pin smp_pin
set scan_y [expr {([lindex $dsp_pin 1] + [lindex $smp_pin 1]) / 2.0}]
set scan_x [expr {([lindex $dsp_pin 0] + [lindex $smp_pin 0] + abs([lindex $dsp_pin 1] - $scan_y) - abs([lindex $smp_pin 1] - $scan_y)) / 2.0}]
lappend tree_cells [sta::sta_to_db_inst [insert_buffer -buffer_cell $cts_root_buffer -net scan_clk \
  -location [list $scan_x $scan_y] -buffer_name scan_clk_root -net_name scan_clk_root]]

# Keep timing repair off the hand-built trees and the leaf gates, which it
# would otherwise resize and unbalance
foreach inst [concat $tree_cells $clock_muxes [lmap gate $leaf_gates {sta::sta_to_db_inst $gate}]] {
  set output [expr {[$inst findITerm X] ne "NULL" ? [$inst findITerm X] : [$inst findITerm GCLK]}]
  set_dont_touch [sta::db_inst_to_sta $inst]
  set_dont_touch [sta::db_net_to_sta [$output getNet]]
}

# Read the constraints again with the tree built, so that port budgets count
# from the mean clock arrival as sign-off counts them
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Legalize the new buffers
detailed_placement
check_placement -verbose

# Report insertion delay and skew per clock
estimate_parasitics -placement
source $flow_scripts/../scripts/clock_tree_report.tcl

# Repair setup against the tree
repair_timing -setup
detailed_placement
estimate_parasitics -placement
foreach clock {clk_dsp clk_smp clk_ring} {
  set end [lindex [find_timing_paths -path_delay max -group_path_count 1 -path_group $clock] 0]
  puts [format "cts: %-9s worst slack %7.3f ns after repair, %s to %s" $clock [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
foreach clock {clk_dsp clk_smp clk_ring} {
  set end [lindex [find_timing_paths -path_delay min -group_path_count 1 -path_group $clock] 0]
  puts [format "cts: %-9s worst hold slack %7.3f ns, %s to %s" $clock [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
report_checks -path_delay max -group_path_count 3 -digits 3 > $flow_dir/4_cts_timing.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 >> $flow_dir/4_cts_timing.rpt

# Give the top two levels of the named clocks' trees a non-default rule,
# whose wider spacing takes coupling capacitance off the longest clock nets
if {$cts_ndr_clocks ne ""} {
  create_ndr -name clock_top -spacing $cts_ndr_spacing -width $cts_ndr_width
  set count 0
  foreach clock $cts_ndr_clocks {
    foreach net $top_nets($clock) {
      assign_ndr -ndr clock_top -net [$net getName]
      incr count
    }
  }
  puts "cts: non-default rule clock_top (spacing $cts_ndr_spacing, width $cts_ndr_width) on $count nets of $cts_ndr_clocks"
}

write_db $flow_dir/4_cts.odb
write_def $flow_dir/4_cts.def
