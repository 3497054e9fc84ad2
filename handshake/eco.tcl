# Functional ECO: release 1.8's handshake and STATUS.idle mend on a routed
# layout of release 1.7. The patch of scripts/eco_diff.py names the changed
# registers' new next states, the registers that have lost their reset, whose
# pin a tie holds inactive, and the new registers, which hang on a leaf net
# of their clock's tree.

source [file join [file dirname [file normalize [info script]]] .. flow corners.tcl]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set input [file rootname [file tail $::env(STAGE_INPUT)]]
set stage 9_handshake
set started [clock seconds]
set eco_gates {}
set eco_flops {}
set eco_tree_flops {}
source $::env(ECO_PATCH)
if {[llength $eco_gates] > 0 || [llength $eco_flops] > 0} {
  error "eco: this stage hangs new registers on leaf nets only, and the patch has new clock gates"
}

# Settings of the layout's own, read last
set eco_cell_padding 0
set eco_spaced_span ""
set eco_trunk_clocks {}
if {[info exists ::env(ECO_SETTINGS)] && $::env(ECO_SETTINGS) ne ""} {
  source $::env(ECO_SETTINGS)
}

# A new register hangs on a leaf net of its clock whose registers arrive
# within this much of the mean arrival of all that clock's registers
set leaf_arrival_window 0.06
set spare_reach 60.0

# A tie holds the pins within this reach, at most this many
set tie_reach 25.0
set tie_loads 8

# Repair of limits aims this many percent under them, since a repaired net
# is timed on the router's estimate until the next extraction
set repair_limit_margin 20

# Names in the database keep the netlist's escapes before brackets
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the layout"
  }
  return $inst
}

# A port's net keeps its name without escapes
proc find_net {name} {
  set net [[ord::get_db_block] findNet [db_name $name]]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet $name]
  }
  if {$net eq "NULL"} {
    error "eco: no net $name in the layout"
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

proc inst_location {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centre {locations} {
  set x 0.0
  set y 0.0
  foreach location $locations {
    set x [expr {$x + [lindex $location 0]}]
    set y [expr {$y + [lindex $location 1]}]
  }
  set count [llength $locations]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Where a net is driven from: its driver cell, or its port
proc net_source {net} {
  set driver [driver_of $net]
  if {$driver ne ""} {
    return [inst_location $driver]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
  }
  return ""
}

# Connect a pin to a net. A dont_touch net or cell, such as a net of the
# clock tree, is freed for the change and keeps its mark.
proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  set old [$iterm getNet]
  set marked {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  foreach object $marked {
    $object setDoNotTouch 1
  }
}

# Time every scene on the input's extracted parasitics
read_scene_parasitics $input $modes $stage_corners
report_slack handshake_input
# Note each cell's master and place, fill aside, and each net's pins
proc cell_states {} {
  global decap_masters fill_masters
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni [concat $decap_masters $fill_masters]} {
      dict set states [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
    }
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
set cells_first [cell_states]

# The leaf nets of each clock that a new register joins: each net of the
# clock's tree that drives registers' clock pins, with the centre and the
# mean arrival of those registers, at the slow corner in func
set tree_clocks [lsort -unique [lmap flop $eco_tree_flops {lindex $flop 2}]]
proc clock_arrival {iterm} {
  set arrival [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival eq "INF"} {
    error "eco: no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $arrival
}

set leaf_nets [dict create]
set clock_means [dict create]
foreach clock $tree_clocks {
  set all {}
  set leaves {}
  foreach net [$block getNets] {
    if {![regexp "^${clock}_leaf_\\d+\$" [$net getName]]} {
      continue
    }
    set arrivals {}
    set locations {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$inst getMaster] isSequential] && [$inst findITerm GCLK] eq "NULL"} {
        lappend arrivals [clock_arrival $iterm]
        lappend locations [inst_location $inst]
      }
    }
    if {$arrivals eq ""} {
      continue
    }
    lappend all {*}$arrivals
    lappend leaves [list $net [centre $locations] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]]
  }
  if {$leaves eq ""} {
    error "eco: no leaf nets of $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  dict set leaf_nets $clock $leaves
  dict set clock_means $clock $mean
  puts [format "eco: %d %s leaf nets drive %d registers, mean arrival %.3f ns" [llength $leaves] $clock [llength $all] $mean]
}

# Where a new register's data comes from: the source of its D net when the
# base has that net, else the centre of the base's registers that its next
# state reads
proc tree_anchor {name pins near} {
  if {[dict exists $pins D] && [lindex [dict get $pins D] 0] eq "net"} {
    set source [net_source [find_net [lindex [dict get $pins D] 1 0]]]
    if {$source ne ""} {
      return $source
    }
  }
  if {$near eq ""} {
    error "eco: [plain_name $name] reads no register of the base"
  }
  return [centre [lmap register $near {inst_location [find_inst $register]}]]
}

# Free sites by 20 um bins, from the fill that holds them, so that a group
# goes where its cells fit close together
set bin_size 20.0
set free_area [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [concat $decap_masters $fill_masters]} {
    lassign [inst_location $inst] x y
    set key [list [expr {int($x / $bin_size)}] [expr {int($y / $bin_size)}]]
    set box [$inst getBBox]
    dict incr free_area $key [expr {round(([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / double($dbu) / $dbu)}]
  }
}

proc free_near {location} {
  global free_area bin_size
  set bin_x [expr {int([lindex $location 0] / $bin_size)}]
  set bin_y [expr {int([lindex $location 1] / $bin_size)}]
  set area 0
  for {set dx -1} {$dx <= 1} {incr dx} {
    for {set dy -1} {$dy <= 1} {incr dy} {
      set key [list [expr {$bin_x + $dx}] [expr {$bin_y + $dy}]]
      if {[dict exists $free_area $key]} {
        incr area [dict get $free_area $key]
      }
    }
  }
  return $area
}

# Each new register takes the nearest leaf net near the mean arrival with
# free sites around its registers, one register to a net
set tree_choices {}
set taken {}
foreach flop $eco_tree_flops {
  lassign $flop name master clock pins output near
  set anchor [tree_anchor $name $pins $near]
  set need [expr {4.0 * [[[ord::get_db] findMaster [regsub {__(dfrtp|dfxtp|edfxtp)_} $master {__s\1_}]] getWidth] * 2.72 / $dbu}]
  set best ""
  foreach leaf [dict get $leaf_nets $clock] {
    lassign $leaf net location mean count
    if {$net in $taken || abs($mean - [dict get $clock_means $clock]) > $leaf_arrival_window || [free_near $location] < $need} {
      continue
    }
    set gap [distance $location $anchor]
    if {$best eq "" || $gap < $best_gap} {
      set best $leaf
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    error "eco: no $clock leaf net within $leaf_arrival_window ns of the mean arrival for $name"
  }
  lassign $best net location mean count
  lappend taken $net
  lappend tree_choices [list $name $net $location]
  puts [format "eco: %s on %s at (%.1f, %.1f), %d registers at %.3f ns mean, %.0f um from its fan-in, %d um2 free" \
    [plain_name $name] [$net getName] {*}$location $count $mean $best_gap [free_near $location]]
}

# Spares by kind, to take the place of new cells where one lies close enough
set spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_} [$inst getName]] && ![string match *conb* [[$inst getMaster] getName]]} {
    regsub {_\d+$} [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] ""] "" kind
    dict lappend spares $kind $inst
  }
}
set spares_used {}

proc cell_kind {master} {
  return [regsub {_\d+$} [regsub {^sky130_fd_sc_hd__} $master ""] ""]
}

# Take the nearest unused spare of the same kind within reach, else nothing
proc take_spare {master location reach} {
  global spares spares_used
  set kind [cell_kind $master]
  if {$kind eq "dfrtp"} {
    set kind sdfrtp
  }
  if {![dict exists $spares $kind]} {
    return ""
  }
  set best ""
  foreach spare [dict get $spares $kind] {
    if {$spare in $spares_used} {
      continue
    }
    set gap [distance [inst_location $spare] $location]
    if {$gap <= $reach && ($best eq "" || $gap < $best_gap)} {
      set best $spare
      set best_gap $gap
    }
  }
  if {$best ne ""} {
    lappend spares_used $best
    foreach iterm [$best getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        rewire $best [[$iterm getMTerm] getName] NULL
      }
    }
    $best setDoNotTouch 0
  }
  return $best
}

# Make a new cell, or take a spare, at a location
set added_cells {}
proc place_cell {name master location reach} {
  global block dbu added_cells
  set spare [take_spare $master $location $reach]
  if {$spare ne ""} {
    puts [format "eco: %s from spare %s (%.0f um away)" $name [$spare getName] [distance [inst_location $spare] $location]]
    return $spare
  }
  set library_master [[ord::get_db] findMaster $master]
  if {$library_master eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $block $library_master [db_name $name]]
  $inst setLocation [expr {round([lindex $location 0] * $dbu)}] [expr {round([lindex $location 1] * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend added_cells $inst
  return $inst
}

# New nets by their patch names, each made on first use
set new_nets [dict create]
proc new_net {name} {
  global new_nets block
  if {![dict exists $new_nets $name]} {
    dict set new_nets $name [odb::dbNet_create $block $name]
  }
  return [dict get $new_nets $name]
}

# The net that a reference names: a new net, or the candidate base net
# whose source lies nearest the pin that it is to reach
proc resolve {reference location} {
  lassign $reference kind value
  if {$kind eq "new"} {
    return [new_net $value]
  }
  if {$kind eq "const"} {
    if {$value ne "HI"} {
      error "eco: no tie for a constant $value"
    }
    return [tie_near $location]
  }
  set best ""
  foreach candidate $value {
    set net [[ord::get_db_block] findNet [db_name $candidate]]
    if {$net eq "NULL"} {
      set net [[ord::get_db_block] findNet $candidate]
    }
    if {$net eq "NULL"} {
      continue
    }
    set source [net_source $net]
    if {$source eq ""} {
      continue
    }
    set gap [distance $source $location]
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    error "eco: no candidate of [lrange $value 0 3] has a source"
  }

  # A base net that would reach far to a new pin gets a buffer beside its
  # source, so that its own wire and slew stay as they were
  if {$best_gap > $::isolation_distance && $kind eq "net"} {
    return [isolated $best]
  }
  return $best
}

set isolation_distance 150.0
set isolation_master sky130_fd_sc_hd__buf_4
set isolation_buffers [dict create]
proc isolated {net} {
  global isolation_buffers block dbu
  set name [$net getName]
  if {![dict exists $isolation_buffers $name]} {
    set index [dict size $isolation_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::isolation_master] handshake_isolation_$index]
    lassign [net_source $net] x y
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend ::added_cells $buffer
    set output [odb::dbNet_create $block handshake_isolated_$index]
    rewire $buffer A $net
    rewire $buffer X $output
    dict set isolation_buffers $name $output
  }
  return [dict get $isolation_buffers $name]
}

# Ties that hold the pins of registers without their reset, each made at
# the first pin that no tie within reach can take
set ties {}
proc tie_near {location} {
  global ties tie_reach tie_loads block dbu added_cells
  foreach tie $ties {
    lassign $tie inst net
    if {[distance [inst_location $inst] $location] <= $tie_reach && [llength [$net getITerms]] <= $tie_loads} {
      return $net
    }
  }
  set index [llength $ties]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] handshake_tie_$index]
  $inst setLocation [expr {round([lindex $location 0] * $dbu)}] [expr {round([lindex $location 1] * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend added_cells $inst
  set net [odb::dbNet_create $block handshake_tie_${index}_hi]
  rewire $inst HI $net
  lappend ties [list $inst $net]
  return $net
}

# Let the router follow every change from here on
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
# Take out the fill, noting each cell, so that what no new cell covers can
# go back by its name and place
set fill_first {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in [concat $decap_masters $fill_masters]} {
    lappend fill_first [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
set cells_round [cell_states]
set pins_round [net_pins]
global_route -start_incremental

# The new registers, each beside the registers of its leaf net
set load_locations [dict create]
set flop_insts [dict create]
foreach choice $tree_choices flop $eco_tree_flops {
  lassign $choice name tree_net location
  lassign $flop - master clock pins output
  set master [regsub {__(dfrtp|dfxtp|edfxtp)_} $master {__s\1_}]
  set inst [place_cell $name $master $location 0]
  dict set flop_insts $name $inst
  rewire $inst CLK $tree_net
  rewire $inst Q [new_net $output]
  foreach {pin reference} $pins {
    if {[lindex $reference 0] eq "new"} {
      dict lappend load_locations [lindex $reference 1] [inst_location $inst]
    }
    rewire $inst $pin [resolve $reference [inst_location $inst]]
  }
}

# The changed registers' new next states
set rewired_nets {}
foreach rewire $eco_rewires {
  lassign $rewire name pin reference
  set inst [find_inst $name]
  set old [[$inst findITerm $pin] getNet]
  if {$old ne "NULL"} {
    lappend rewired_nets $old
  }
  if {[lindex $reference 0] eq "new"} {
    dict lappend load_locations [lindex $reference 1] [inst_location $inst]
  }
  rewire $inst $pin [resolve $reference [inst_location $inst]]
}

# The cones, loads first: each cell starts at the centre of its loads, and
# its inputs at the nearest source of each candidate net
set cone_cells [dict create]
foreach cell $eco_cells {
  lassign $cell name master pins
  set location ""
  foreach {pin reference} $pins {
    if {[lindex $reference 0] eq "new" && [dict exists $load_locations [lindex $reference 1]]} {
      set location [centre [dict get $load_locations [lindex $reference 1]]]
      break
    }
  }
  if {$location eq ""} {
    error "eco: cone cell $name has no placed load"
  }
  set inst [place_cell $name $master $location 0]
  dict set cone_cells $name [list $inst $pins]
  set library_master [$inst getMaster]
  foreach {pin reference} $pins {
    set mterm [$library_master findMTerm $pin]
    if {$mterm eq "NULL"} {
      error "eco: $master has no pin $pin"
    }
    if {[$mterm getIoType] ne "OUTPUT" && [lindex $reference 0] eq "new"} {
      dict lappend load_locations [lindex $reference 1] $location
    }
  }
  foreach {pin reference} $pins {
    rewire $inst $pin [resolve $reference $location]
  }
}
puts "eco: [llength $added_cells] cells added, [llength $spares_used] spares taken"

# Cells that the rewired pins leave without loads stay in place, as the
# spare cells do: the layout keeps every cell of its base
set unloaded {}
foreach net $rewired_nets {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  set driver [driver_of $net]
  if {$loads == 0 && [llength [$net getBTerms]] == 0 && $driver ne ""} {
    lappend unloaded [$driver getName]
  }
}
set unloaded [lsort -unique $unloaded]
puts "eco: [llength $unloaded] cells left without loads, kept: [join [lmap name $unloaded {plain_name $name}] {, }]"

# Spread the cone cells: each moves to the mean of the centres of its nets'
# other pins, a net counting once however many pins it has. Left at their
# loads, the copied read multiplexer drew the pattern words' 512 wires into
# one spot of the south strip.
proc set_place {inst location} {
  global dbu
  set master [$inst getMaster]
  $inst setLocation [expr {round([lindex $location 0] * $dbu - [$master getWidth] / 2)}] \
    [expr {round([lindex $location 1] * $dbu - [$master getHeight] / 2)}]
}

for {set iteration 0} {$iteration < 30} {incr iteration} {
  set shift 0.0
  dict for {name entry} $cone_cells {
    set inst [lindex $entry 0]
    set centres {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set others {}
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lappend others [inst_location [$other getInst]]
        }
      }
      if {$others ne ""} {
        lappend centres [centre $others]
      }
    }
    if {$centres ne ""} {
      set old [inst_location $inst]
      set location [centre $centres]
      set shift [expr {$shift + [distance $old $location]}]
      set_place $inst $location
    }
  }
  if {$shift / [dict size $cone_cells] < 1.0} {
    break
  }
}
puts [format "eco: cone cells spread in %d rounds, last mean move %.1f um" [expr {$iteration + 1}] [expr {$shift / [dict size $cone_cells]}]]

# Take again, for each input with several equal nets, the one whose source
# lies nearest, then let a spare of the same kind within reach take the
# place of the new cell
dict for {name entry} $cone_cells {
  lassign $entry inst pins
  set location [inst_location $inst]
  foreach {pin reference} $pins {
    if {[lindex $reference 0] eq "net" && [llength [lindex $reference 1]] > 1} {
      set net [resolve $reference $location]
      if {[[$inst findITerm $pin] getNet] ne $net} {
        rewire $inst $pin $net
      }
    }
  }
  set spare [take_spare [[$inst getMaster] getName] $location $spare_reach]
  if {$spare ne ""} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        set pin [[$iterm getMTerm] getName]
        rewire $inst $pin NULL
        rewire $spare $pin $net
      }
    }
    puts [format "eco: %s from spare %s (%.0f um away)" $name [$spare getName] [distance [inst_location $spare] $location]]
    set added_cells [lsearch -all -inline -not -exact $added_cells $inst]
    odb::dbInst_destroy $inst
    dict set cone_cells $name [list $spare $pins]
  }
}

# Drop the buffers that no pin took in the end
dict for {name output} $isolation_buffers {
  if {[llength [$output getITerms]] == 1} {
    set buffer [driver_of $output]
    set added_cells [lsearch -all -inline -not -exact $added_cells $buffer]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    dict unset isolation_buffers $name
  }
}
puts "eco: [dict size $isolation_buffers] base nets reach their new pins through a buffer"
puts "eco: [llength $added_cells] cells added, [llength $spares_used] spares taken"

# Stitch each new register into the nearest link of a scan chain of its
# clock, between two flops whose link is a direct net
proc clock_domain {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return ""
  }
  set net [$clock getNet]
  set driver [driver_of $net]
  if {$driver ne "" && [$driver findITerm GCLK] ne "NULL"} {
    set net [[$driver findITerm CLK] getNet]
  }
  if {[regexp {^(clk_[a-z]+)_} [$net getName] -> clock]} {
    return $clock
  }
  return ""
}

set new_flop_set [dict create]
dict for {name inst} $flop_insts {
  dict set new_flop_set [$inst getName] 1
}
set links {}
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SCD]
  if {$scan_in eq "NULL" || [dict exists $new_flop_set [$inst getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    continue
  }
  set previous [driver_of $net]
  if {$previous eq "" || [$previous findITerm SCD] eq "NULL" || [dict exists $new_flop_set [$previous getName]]} {
    continue
  }
  set domain [clock_domain $inst]
  if {$domain ne "" && [clock_domain $previous] eq $domain} {
    lappend links [list $previous $inst $domain]
  }
}

# Read the chain lengths, to write them again with the new flops counted
set chain_lengths [dict create]
set channel [open $::env(SCAN_LOG)]
foreach line [split [read $channel] \n] {
  if {[regexp {^scan: chain (\d+) in (\S+), (\d+) registers} $line -> index domain count]} {
    dict set chain_lengths $index [list $domain $count]
  }
}
close $channel
if {[dict size $chain_lengths] == 0} {
  error "eco: no chain lengths in $::env(SCAN_LOG)"
}

# Follow a chain back from a scan input to its port
proc chain_of {net} {
  for {set step 0} {$step < 100000} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_in\\?\[?(\d+)\\?\]?$} [$bterm getName] -> chain]} {
        return $chain
      }
      error "eco: a chain starts on port [$bterm getName]"
    }
    set inst [driver_of $net]
    if {$inst eq ""} {
      error "eco: chain net [$net getName] has no driver"
    }
    if {[$inst findITerm SCD] ne "NULL"} {
      set net [[$inst findITerm SCD] getNet]
    } elseif {[regexp {__(buf|bufinv|clkbuf|inv|clkinv|dlygate4sd\d|dlymetal6s\d+s|clkdlybuf4s\d+|dlxtn)_} [[$inst getMaster] getName]]} {
      set input [expr {[$inst findITerm A] ne "NULL" ? "A" : "D"}]
      set net [[$inst findITerm $input] getNet]
    } else {
      error "eco: a chain passes [$inst getName], which is no flop or buffer"
    }
  }
  error "eco: chain too long"
}


set used_links {}
foreach choice $tree_choices flop $eco_tree_flops {
  lassign $choice name tree_net location
  set clock [lindex $flop 2]
  set inst [dict get $flop_insts $name]
  set best ""
  foreach link $links {
    lassign $link previous following domain
    if {$link in $used_links || $domain ne $clock} {
      continue
    }
    set gap [expr {[distance [inst_location $previous] [inst_location $inst]] + [distance [inst_location $following] [inst_location $inst]]}]
    if {$best eq "" || $gap < $best_gap} {
      set best $link
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    error "eco: no $clock scan link left for [plain_name $name]"
  }
  lappend used_links $best
  lassign $best previous following
  set link_net [[$following findITerm SCD] getNet]
  set scan_enable [[$following findITerm SCE] getNet]
  set chain [chain_of $link_net]
  rewire $inst SCD $link_net
  rewire $inst SCE $scan_enable
  rewire $following SCD [[$inst findITerm Q] getNet]
  lassign [dict get $chain_lengths $chain] domain count
  dict set chain_lengths $chain [list $domain [expr {$count + 1}]]
  puts [format "eco: %s in chain %d between %s and %s, %.0f um" [plain_name $name] $chain [$previous getName] [$following getName] $best_gap]
}
set channel [open $flow_dir/scan.log w]
dict for {index entry} [lsort -stride 2 -integer -index 0 $chain_lengths] {
  lassign $entry domain count
  puts $channel "scan: chain $index in $domain, $count registers"
}
close $channel

# Hold every cell of the input that is left in place, legalize the new ones
# into free sites, and hold the input's cells from repair
proc lock_base {} {
  global cells_first
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $cells_first [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc legalize {} {
  global npc_notch_masters npc_notch_mirrored eco_cell_padding cells_first
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  set_placement_padding -masters $npc_notch_masters -left 1 -right $npc_notch_mirrored
  set new_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $cells_first [$inst getName]]} {
      lappend new_cells [sta::db_inst_to_sta $inst]
    }
  }
  if {$eco_cell_padding > 0 && $new_cells ne ""} {
    set_placement_padding -instances $new_cells -left $eco_cell_padding -right $eco_cell_padding
  }
  set locked [lock_base]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  set_placement_padding -masters $npc_notch_masters -left 0 -right 0
  if {$eco_cell_padding > 0 && $new_cells ne ""} {
    set_placement_padding -instances $new_cells -left 0 -right 0
  }
}
legalize

# With eco_spaced_span set, route each signal net that a new cell drives or
# reads and whose pins span more than that many um at twice the layers'
# spacing. New wires beside the clock trunks added their coupling to them:
# 21 fF on the full slot's latest root net and 38 ps to its latest register.
proc space_long_nets {names} {
  global eco_spaced_span cells_first dbu
  if {$eco_spaced_span eq ""} {
    return
  }
  if {[[ord::get_db_block] findNonDefaultRule eco_spaced] eq "NULL"} {
    create_ndr -name eco_spaced -spacing *2 -width *1
  }
  set spaced 0
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set own 0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {![dict exists $cells_first [[$iterm getInst] getName]]} {
        set own 1
      }
      lassign [inst_location [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    if {!$own || [llength $xs] < 2} {
      continue
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > $eco_spaced_span} {
      assign_ndr -ndr eco_spaced -net $name
      incr spaced
    }
  }
  puts "eco: $spaced long new nets routed at twice the spacing"
}

# With eco_trunk_clocks set, route the root and top tree nets of those
# clocks again at twice the layers' spacing, as the compact derivative's
# flow builds them, to take the new wires' coupling off the longest clock
# nets. Return their names, once.
set trunks_done 0
proc respace_trunks {} {
  global eco_trunk_clocks trunks_done
  if {$eco_trunk_clocks eq "" || $trunks_done} {
    return {}
  }
  set trunks_done 1
  create_ndr -name eco_trunk -spacing *2 -width *1
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    foreach clock $eco_trunk_clocks {
      if {[regexp "^${clock}_(root|tree)_\\d+\$" $name]} {
        assign_ndr -ndr eco_trunk -net $name
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        lappend names $name
      }
    }
  }
  puts "eco: [llength $names] root and top tree nets routed again at twice the spacing"
  return $names
}

# Route again each net whose pins changed, and the new nets
proc reroute_changed {cells_before pins_before} {
  global flow_dir signal_layers stage diode_master antenna_margin eco_antenna_rounds
  set block [ord::get_db_block]
  set rerouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    set moved 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $cells_before [$inst getName]] ||
          [dict get $cells_before [$inst getName]] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        set moved 1
      }
    }
    if {$moved || ![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend rerouted $name
    }
  }
  space_long_nets $rerouted
  lappend rerouted {*}[respace_trunks]
  global_route -end_incremental -congestion_report_file $flow_dir/${stage}_congestion.rpt
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $flow_dir/${stage}_route_drc.rpt
  for {set round 1} {$round <= $eco_antenna_rounds} {incr round} {
    if {[check_antennas] == 0} {
      break
    }
    repair_antennas $diode_master -ratio_margin $antenna_margin
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $flow_dir/${stage}_route_drc.rpt
  }
  return $rerouted
}
set rerouted_nets [dict create]
foreach name [reroute_changed $cells_round $pins_round] {
  dict set rerouted_nets $name 1
}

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

# Repair rounds on the extraction of the last routing. Only new cells and
# buffers change: every cell of the input is held from repair.
foreach inst [$block getInsts] {
  if {[dict exists $cells_first [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
for {set round 1} {$round <= $eco_repair_rounds} {incr round} {
  extract_corners ${stage}_round $stage_corners
  read_scene_parasitics ${stage}_round $modes $stage_corners
  set misses [below_margins]
  if {$misses eq ""} {
    break
  }
  foreach miss $misses {
    puts "eco: round $round to repair: $miss"
  }
  set cells_round [cell_states]
  set pins_round [net_pins]
  global_route -start_incremental
  repair_design -slew_margin $repair_limit_margin -cap_margin $repair_limit_margin
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  legalize
  foreach name [reroute_changed $cells_round $pins_round] {
    dict set rerouted_nets $name 1
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $cells_first [$inst getName]] && ![string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

# Count the changed cells against the input
set added 0
set resized 0
set moved 0
set new_names {}
dict for {name state} [cell_states] {
  set inst [$block findInst $name]
  if {![dict exists $cells_first $name]} {
    incr added
    lappend new_names $name
  } elseif {[lindex [dict get $cells_first $name] 0] ne [lindex $state 0]} {
    incr resized
  } elseif {[dict get $cells_first $name] ne $state} {
    incr moved
    puts "eco: moved $name"
  }
}
set removed 0
set removed_names {}
dict for {name state} $cells_first {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
    lappend removed_names $name
  }
}

# List the new and removed cells, and the rerouted nets, for the run record
set channel [open $flow_dir/${stage}_cells.txt w]
foreach name [lsort $new_names] {
  set inst [$block findInst $name]
  lassign [inst_location $inst] x y
  puts $channel [format "added %-60s %-28s %9.2f %9.2f" [plain_name $name] [[$inst getMaster] getName] $x $y]
}
foreach name [lsort $removed_names] {
  puts $channel [format "removed %-60s %s" [plain_name $name] [lindex [dict get $cells_first $name] 0]]
}
foreach spare $spares_used {
  puts $channel [format "spare %-60s %s" [plain_name [$spare getName]] [[$spare getMaster] getName]]
}
close $channel
set channel [open $flow_dir/${stage}_nets.txt w]
puts $channel [join [lsort [lmap name [dict keys $rerouted_nets] {plain_name $name}]] \n]
close $channel

# Put back each fill cell of the input that no new cell covers, then fill
# the rest. A site beside a new cell with an npc notch is left to the
# smallest filler, as the padding of legalization leaves it.
set taken_sites [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $cells_first [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend taken_sites [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set fill_kept 0
set fill_dropped {}
foreach fill $fill_first {
  lassign $fill name master x y orient
  set library_master [[ord::get_db] findMaster $master]
  set right [expr {$x + [$library_master getWidth]}]
  set covered 0
  if {[dict exists $taken_sites $y]} {
    foreach range [dict get $taken_sites $y] {
      if {[lindex $range 0] < $right && [lindex $range 1] > $x} {
        set covered 1
        break
      }
    }
  }
  if {$covered} {
    lappend fill_dropped $name
    continue
  }
  set inst [odb::dbInst_create $block $library_master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr fill_kept
}
filler_placement -prefix HANDSHAKE_FILL_ [concat $decap_masters $fill_masters]
puts "eco: $fill_kept fill cells of the input kept, [llength $fill_dropped] taken out under new cells"
set channel [open $flow_dir/${stage}_fill_dropped.txt w]
puts $channel [join [lmap name $fill_dropped {plain_name $name}] \n]
close $channel
check_placement -verbose
connect_supplies
save_stage $stage -verilog -remove_cells $fill_masters
drt::check_drc -output_file $flow_dir/${stage}_drc.rpt
set channel [open $flow_dir/${stage}_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file $flow_dir/${stage}_antennas.rpt]
extract_corners $stage $view_corners
read_scene_parasitics $stage $modes $stage_corners
report_slack handshake
write_timing_reports $stage
foreach miss [below_margins] {
  puts "eco: still to repair: $miss"
}

puts "eco: $added cells added, $removed removed, $resized resized, $moved moved, [dict size $rerouted_nets] nets rerouted, [llength $spares_used] spares taken"
puts "eco: $violations router violations, $antennas antenna violations"
puts [format "eco: %d s" [expr {[clock seconds] - $started}]]
if {$violations > 0 || $antennas > 0 || $moved > 0} {
  error "eco: layout left with $violations router and $antennas antenna violations, $moved cells moved"
}
