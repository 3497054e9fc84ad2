# Metal-only ECO: STATUS.dropped from spare cells

source [file join [file dirname [file normalize [info script]]] .. flow corners.tcl]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set input [file rootname [file tail $::env(STAGE_INPUT)]]
set stage 8_status_dropped
set started [clock seconds]

# Look up one instance by the pattern of its name, which the database keeps
# with the netlist's escapes before brackets
proc find_one {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin has no net"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc expect_master {inst pattern} {
  if {![string match $pattern [[$inst getMaster] getName]]} {
    error "eco: [$inst getName] is [[$inst getMaster] getName], not $pattern"
  }
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Move a pin to a net. A dont_touch net, such as a clock net of the tree,
# is freed for the move and keeps its mark.
proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set marked {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
  if {$old ne "NULL"} {
    lappend ::touched [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched [$net getName]
  foreach object $marked {
    $object setDoNotTouch 1
  }
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend ::touched $name
  return $net
}

# Time the input on its own parasitics
read_scene_parasitics $input $modes $stage_corners
report_slack eco_status_input

# Find the STATUS registers and the nets that the new bit reads. The clear
# decode of length_error is a nand3 of the accepted write, the STATUS address
# and write data bit 1, which feeds the a32o of its next state.
set length_error [find_one {u_dsp_regs.length_error$*}]
set read_flop [find_one {u_dsp_regs.read_data\[2\]$*}]
set dropped_pulse [pin_net [find_one {u_burst_writer.dropped_pulse$*}] Q]
set write_data [pin_net [find_one {u_ring_node.access_data\[0\]\[2\]$*}] Q]
set status_clock [pin_net $length_error CLK]
set core_reset [pin_net $length_error RESET_B]

set next_state [driver_of [pin_net $length_error D]]
if {$next_state eq ""} {
  error "eco: the length_error flop has no next-state gate"
}
expect_master $next_state sky130_fd_sc_hd__a32o_*
set clear_decode [driver_of [pin_net $next_state B1]]
expect_master $clear_decode sky130_fd_sc_hd__nand3_*
set write_accepted [pin_net $clear_decode A]
set status_address [pin_net $clear_decode B]

# The read data flop loads the o22ai of its hold and read value; B1 carries
# the inverted read value of bit 2
set read_mux [driver_of [pin_net $read_flop D]]
expect_master $read_mux sky130_fd_sc_hd__o22ai_*
set read_value_n [pin_net $read_mux B1]
puts "eco: accepted write [$write_accepted getName], STATUS address [$status_address getName], read value [$read_value_n getName]"

# Group the spare clusters. The bit, the buffer of the STATUS decode and the
# write decode take the cluster nearest to the STATUS flop, the read path the
# next nearest to the decode, and the rest of the next state the nearest
# that is left. The decode's nor2_1 can drive no more than the buffer's input.
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\w+)_(\d+)$} [$inst getName] -> cluster kind index]} {
    dict set clusters $cluster $kind $inst
  }
}
proc nearest_cluster {anchor taken} {
  set best ""
  dict for {cluster cells} $::clusters {
    if {$cluster in $taken} {
      continue
    }
    set gap [distance [dict get $cells sdfrtp_1] $anchor]
    if {$best eq "" || $gap < $best_gap} {
      set best $cluster
      set best_gap $gap
    }
  }
  return $best
}
set bit_cluster [nearest_cluster $length_error {}]
set read_cluster [nearest_cluster [driver_of $status_address] [list $bit_cluster]]
set next_cluster [nearest_cluster [dict get $clusters $bit_cluster sdfrtp_1] [list $bit_cluster $read_cluster]]
foreach {role cluster} [list bit $bit_cluster "next state" $next_cluster read $read_cluster] {
  lassign [[dict get $clusters $cluster sdfrtp_1] getLocation] x y
  puts [format "eco: %s from spare cluster %d at (%.2f, %.2f)" $role $cluster [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set bit [dict get $clusters $bit_cluster sdfrtp_1]
set decode_inverter [find_one spare_${bit_cluster}_inv_2_0]
set decode_buffer [find_one spare_${bit_cluster}_inv_2_1]
set accept_gate [dict get $clusters $bit_cluster mux2_2]
set keep_gate [dict get $clusters $bit_cluster nand2_2]
set hold_gate [dict get $clusters $next_cluster nand2_2]
set hold_inverter [find_one spare_${next_cluster}_inv_2_0]
set next_gate [dict get $clusters $next_cluster nor2_2]
set next_inverter [find_one spare_${next_cluster}_inv_2_1]
set read_gate [dict get $clusters $read_cluster nand2_2]
set read_select [dict get $clusters $read_cluster mux2_2]

# Note each routed net's wire length and extent, to find the nets whose wires
# the router moves besides those that the ECO touches
proc wire_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      set box [$wire getBBox]
      dict set signatures [$net getName] [list [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $signatures
}
set wires_before [wire_signatures]

# Let the router follow every change from here on
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental

# Buffer the STATUS decode with an inverter pair
set touched {}
set address_n [new_net eco_status_address_n]
set address [new_net eco_status_address]
rewire $decode_inverter A $status_address
rewire $decode_inverter Y $address_n
rewire $decode_buffer A $address_n
rewire $decode_buffer Y $address

# Build the next state: dropped_pulse | (dropped & !(write & STATUS & data[2])).
# The mux keeps A0 on its cluster's tie-low net, so that it gives write & STATUS.
set accepted [new_net eco_status_write]
set keep [new_net eco_status_keep]
set hold_n [new_net eco_status_hold_n]
set hold [new_net eco_status_hold]
set next_n [new_net eco_status_next_n]
set next [new_net eco_status_next]
set dropped [new_net eco_status_dropped]
rewire $accept_gate A1 $address
rewire $accept_gate S $write_accepted
rewire $accept_gate X $accepted
rewire $keep_gate A $accepted
rewire $keep_gate B $write_data
rewire $keep_gate Y $keep
rewire $hold_gate A $dropped
rewire $hold_gate B $keep
rewire $hold_gate Y $hold_n
rewire $hold_inverter A $hold_n
rewire $hold_inverter Y $hold
rewire $next_gate A $dropped_pulse
rewire $next_gate B $hold
rewire $next_gate Y $next_n
rewire $next_inverter A $next_n
rewire $next_inverter Y $next

# Clock and reset the bit as the STATUS flops
rewire $bit D $next
rewire $bit CLK $status_clock
rewire $bit RESET_B $core_reset
rewire $bit Q $dropped

# Read the bit: the inverted read value of bit 2 is forced low while the
# address is STATUS and the bit is set
set read_n [new_net eco_status_read_n]
set read_value [new_net eco_status_read_value]
rewire $read_gate A $address
rewire $read_gate B $dropped
rewire $read_gate Y $read_n
rewire $read_select A1 $read_value_n
rewire $read_select S $read_n
rewire $read_select X $read_value
rewire $read_mux B1 $read_value

# Stitch the bit into the nearest link of a clk_dsp scan chain, between a
# flop whose output goes straight to the next flop's scan input
set link ""
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SCD]
  if {$scan_in eq "NULL" || $inst eq $bit || [string match spare_* [$inst getName]]} {
    continue
  }
  set net [$scan_in getNet]
  set clock [$inst findITerm CLK]
  if {$net eq "NULL" || $clock eq "NULL" || [$clock getNet] eq "NULL" || ![string match clk_dsp_leaf_* [[$clock getNet] getName]]} {
    continue
  }
  set previous [driver_of $net]
  if {$previous eq ""} {
    continue
  }
  set previous_clock [$previous findITerm CLK]
  if {$previous_clock eq "NULL" || [$previous_clock getNet] eq "NULL" || ![string match clk_dsp_leaf_* [[$previous_clock getNet] getName]]} {
    continue
  }
  set gap [expr {[distance $inst $bit] + [distance $previous $bit]}]
  if {$link eq "" || $gap < $link_gap} {
    set link [list $previous $inst]
    set link_gap $gap
  }
}
if {$link eq ""} {
  error "eco: no clk_dsp scan link found"
}
lassign $link previous following
set chain_net [pin_net $following SCD]
set scan_enable [pin_net $following SCE]
rewire $bit SCD $chain_net
rewire $bit SCE $scan_enable
rewire $following SCD $dropped
puts [format "eco: bit stitched between %s and %s, %.1f um of chain" [$previous getName] [$following getName] [expr {$link_gap / double($dbu)}]]

# Follow the chain back from the bit to its scan input, through flops and
# the buffers and inverters of its links, and list the chain lengths with
# that chain one flop longer, for the scan flush
set net [pin_net $bit SCD]
set port ""
for {set step 0} {$step < 100000 && $port eq ""} {incr step} {
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  if {$port ne ""} {
    break
  }
  set inst [driver_of $net]
  if {$inst eq ""} {
    error "eco: net [$net getName] of the bit's chain has no driver"
  }
  if {[$inst findITerm SCD] ne "NULL"} {
    set net [pin_net $inst SCD]
  } elseif {[regexp {__(buf|clkbuf|inv|clkinv|dlygate4sd\d|dlymetal6s\d+s|clkdlybuf4s\d+)_} [[$inst getMaster] getName]]} {
    set net [pin_net $inst A]
  } else {
    error "eco: the bit's chain passes [$inst getName], which is no flop or buffer"
  }
}
if {![regexp {^scan_in\[?(\d+)\]?$} [string map {\\ ""} $port] -> chain]} {
  error "eco: the bit's chain starts on port $port"
}
set lengths {}
set channel [open $::env(SCAN_LOG)]
foreach line [split [read $channel] \n] {
  if {[regexp {^scan: chain (\d+) in (\S+), (\d+) registers} $line -> index domain count]} {
    if {$index == $chain} {
      incr count
    }
    lappend lengths "scan: chain $index in $domain, $count registers"
  }
}
close $channel
if {[llength $lengths] == 0} {
  error "eco: no chain lengths in $::env(SCAN_LOG)"
}
set channel [open $flow_dir/scan.log w]
puts $channel [join $lengths \n]
close $channel
puts "eco: the bit is in chain $chain, which starts on $port"

# Route the new nets and every net that lost or gained a pin, and nothing
# else. No cell is added, moved or resized.
set touched [lsort -unique $touched]
set lengths_before [dict create]
foreach name $touched {
  set net [$block findNet $name]
  dict set lengths_before $name 0.0
  if {[$net getWire] ne "NULL"} {
    dict set lengths_before $name [expr {[[$net getWire] getLength] / double($dbu)}]
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $flow_dir/${stage}_congestion.rpt
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $flow_dir/${stage}_route_drc.rpt
connect_supplies

# List each rerouted net with its pins and wire length
set channel [open $flow_dir/${stage}_nets.txt w]
puts $channel [format "%-44s %5s %10s %10s" net pins before_um after_um]
foreach name $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / double($dbu)}]
  puts $channel [format "%-44s %5d %10.1f %10.1f" $name [llength [$net getITerms]] [dict get $lengths_before $name] $length]
}
close $channel
puts "eco: [llength $touched] nets rerouted, listed in $flow_dir/${stage}_nets.txt"

# List the other nets whose wires the router changed
set moved {}
dict for {name signature} [wire_signatures] {
  if {$name ni $touched && (![dict exists $wires_before $name] || [dict get $wires_before $name] ne $signature)} {
    lappend moved $name
  }
}
set channel [open $flow_dir/${stage}_moved_nets.txt w]
puts $channel [join [lsort $moved] \n]
close $channel
puts "eco: [llength $moved] other nets with changed wires, listed in $flow_dir/${stage}_moved_nets.txt"

# Write the layout, then check, extract and time it
save_stage $stage -verilog -remove_cells $fill_masters
drt::check_drc -output_file $flow_dir/${stage}_drc.rpt
set channel [open $flow_dir/${stage}_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file $flow_dir/${stage}_antennas.rpt]
extract_corners $stage $view_corners
read_scene_parasitics $stage $modes $stage_corners
report_slack eco_status
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
if {$slews > 0 || $loads > 0} {
  report_check_types -max_slew -max_capacitance -violators
}
write_timing_reports $stage
# Report the worst paths into and out of the bit in every scene
foreach mode $modes {
  foreach corner $stage_corners {
    foreach {side check} {max setup min hold} {
      foreach {direction pins} [list into [list [$bit getName]/D [$bit getName]/SCD] out_of [list [$bit getName]/CLK]] {
        set option [expr {$direction eq "into" ? "-to" : "-from"}]
        set paths [find_timing_paths $option [get_pins $pins] -path_delay $side -scene ${mode}_$corner -group_path_count 1]
        set slack none
        if {[llength $paths]} {
          set slack [format %.3f [get_property [lindex $paths 0] slack]]
        }
        puts [format "eco: %-7s %-4s %-5s worst path %-8s the bit %s ns" $mode $corner $check [string map {_ " "} $direction] $slack]
      }
    }
  }
}

puts "eco: $violations router violations, $antennas antenna violations, $slews slew and $loads capacitance violations"
puts [format "eco: %d s" [expr {[clock seconds] - $started}]]
if {$violations > 0 || $antennas > 0 || $slews > 0 || $loads > 0} {
  error "eco: layout left with $violations router, $antennas antenna, $slews slew and $loads capacitance violations"
}
