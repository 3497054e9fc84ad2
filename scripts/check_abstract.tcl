# Block abstract against the final layout

source [file join [file dirname [file normalize [info script]]] .. flow config.tcl]

# Read another layout of the flow, such as an ECO's, when named
if {[info exists ::env(FINAL_STAGE)]} {
  set final_stage $::env(FINAL_STAGE)
}
set_thread_count $threads

set abstract_file $::env(ABSTRACT)
set facts_file [expr {[info exists ::env(ABSTRACT_FACTS)] ? $::env(ABSTRACT_FACTS) : "[file rootname $abstract_file].facts"}]
set obstructed_layers {li1 met1 met2 met3 met4}
set strap_layer met5

# Write the outline, keep-out and pins of the final layout and the clock
# ports of its constraints, in a session of its own
if {[info exists ::env(ABSTRACT_FACTS_SESSION)]} {
  set corner [lindex $stage_corners 0]
  foreach file [concat [dict get $corner_liberty $corner] [dict get $macro_liberty $corner]] {
    read_liberty $file
  }
  read_db $flow_dir/$final_stage.odb
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set channel [open $facts_file w]
  set die [$block getDieArea]
  puts $channel [list die [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] in $keepout_layers} {
      puts $channel [list keepout [$layer getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]]
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $channel [list pin [$bterm getName] [$bterm getSigType] [[$box getTechLayer] getName] \
          {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]]
      }
    }
  }

  # List the ports that each mode's clocks start from
  foreach mode $modes {
    set_mode $mode
    read_sdc [file join $constraints_dir $mode.sdc]
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        if {[get_property $source is_port]} {
          puts $channel [list clock $mode [get_full_name $source]]
        }
      }
    }
  }
  close $channel
  exit 0
}

set problems {}
proc fail {text} {
  lappend ::problems $text
  puts "abstract: FAIL $text"
}

file delete $facts_file
set ::env(ABSTRACT_FACTS_SESSION) 1
set ::env(ABSTRACT_FACTS) $facts_file
if {[catch {exec [info nameofexecutable] -exit [info script] >& $facts_file.log}] || ![file exists $facts_file]} {
  puts "abstract: FAIL the final layout or its constraints cannot be read (see $facts_file.log)"
  exit 1
}
unset ::env(ABSTRACT_FACTS_SESSION)

# Read the layout's facts
set die {}
set keepout {}
set layout_pins {}
set clock_ports {}
set channel [open $facts_file]
foreach line [split [string trim [read $channel]] \n] {
  switch [lindex $line 0] {
    die {
      set die [lrange $line 1 2]
    }
    keepout {
      lassign [lrange $line 2 5] x0 y0 x1 y1
      if {$keepout eq ""} {
        set keepout [list $x0 $y0 $x1 $y1]
      }
      set keepout [list [expr {min([lindex $keepout 0], $x0)}] [expr {min([lindex $keepout 1], $y0)}] \
        [expr {max([lindex $keepout 2], $x1)}] [expr {max([lindex $keepout 3], $y1)}]]
    }
    pin {
      lappend layout_pins [lrange $line 1 end]
    }
    clock {
      if {[lindex $line 2] ni $clock_ports} {
        lappend clock_ports [lindex $line 2]
      }
    }
  }
}
close $channel
if {$die eq "" || $keepout eq "" || $layout_pins eq ""} {
  puts "abstract: FAIL the final layout gave no outline, keep-out or pins"
  exit 1
}
if {$clock_ports eq ""} {
  puts "abstract: FAIL the constraints of [join $modes {, }] give no clock port"
  exit 1
}
lassign $die width height
puts [format "abstract: layout %.2f x %.2f um, keep-out (%.2f, %.2f) to (%.2f, %.2f), %d pin shapes" \
  $width $height {*}$keepout [llength $layout_pins]]

# Read the abstract back with the router's reader
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef -library $abstract_file
set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster $design]
if {$master eq "NULL"} {
  puts "abstract: FAIL $abstract_file has no macro $design"
  exit 1
}
set dbu [$tech getDbUnitsPerMicron]
proc microns {value} {
  return [expr {$value / double($::dbu)}]
}
proc box_of {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}
proc area {box} {
  lassign $box x0 y0 x1 y1
  return [expr {($x1 - $x0) * ($y1 - $y0)}]
}
proc bloat {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# Check the outline
if {abs([microns [$master getWidth]] - $width) > 1e-3 || abs([microns [$master getHeight]] - $height) > 1e-3} {
  fail [format "size %.3f x %.3f um, the layout %.3f x %.3f" [microns [$master getWidth]] [microns [$master getHeight]] $width $height]
}

# Collect the abstract's pins and obstructions
array set abstract_pins {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend abstract_pins([$mterm getName]) [list [[$box getTechLayer] getName] {*}[box_of $box]]
    }
  }
}
array set obstructions {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL"} {
    lappend obstructions([$layer getName]) [box_of $box]
  }
}

# Check that every pin of the layout is in the abstract with its shape
set signal_pins {}
set strap_boxes {}
foreach pin $layout_pins {
  lassign $pin name type layer x0 y0 x1 y1
  set shape [list $layer $x0 $y0 $x1 $y1]
  if {![info exists abstract_pins($name)]} {
    fail "pin $name is missing"
    continue
  }
  set found 0
  foreach candidate $abstract_pins($name) {
    if {[lindex $candidate 0] eq $layer && [overlap [lrange $candidate 1 4] [lrange $shape 1 4]] \
      && abs([area [lrange $candidate 1 4]] - [area [lrange $shape 1 4]]) < 1e-3} {
      set found 1
    }
  }
  if {!$found} {
    fail "pin $name has no $layer shape at ([join [lrange $shape 1 4] {, }])"
  }
  if {$type in {POWER GROUND}} {
    lappend strap_boxes [lrange $shape 1 4]
  } else {
    lappend signal_pins $name $shape
  }
}
foreach name [array names abstract_pins] {
  if {[lsearch -exact -index 0 $layout_pins $name] < 0} {
    fail "pin $name is not in the layout"
  }
}

# Check each pin's USE: the layout's own for supply pins, CLOCK for the
# constraints' clock ports and SIGNAL for the rest
set uses {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set layout_pin [lsearch -inline -exact -index 0 $layout_pins $name]
  if {$layout_pin eq ""} {
    continue
  }
  set layout_type [lindex $layout_pin 1]
  if {$layout_type in {POWER GROUND}} {
    set expected $layout_type
  } elseif {$name in $clock_ports} {
    set expected CLOCK
  } else {
    set expected SIGNAL
  }
  set use [$mterm getSigType]
  dict incr uses $use
  if {$use ne $expected} {
    fail "pin $name is USE $use, not $expected"
  }
}
puts "abstract: clock ports [join [lsort $clock_ports] {, }], pins by USE: $uses"

# Report the obstructions of each layer
foreach layer [concat $obstructed_layers $strap_layer [lsort [array names obstructions]]] {
  if {[info exists reported($layer)]} {
    continue
  }
  set reported($layer) 1
  set boxes [expr {[info exists obstructions($layer)] ? $obstructions($layer) : {}}]
  set total 0.0
  foreach box $boxes {
    set total [expr {$total + [area $box]}]
  }
  set share [expr {100.0 * $total / ($width * $height)}]
  puts [format "abstract: %-6s %6d obstructions, %12.0f um2, %5.1f%% of the outline" $layer [llength $boxes] $total $share]
  set covered($layer) $total
}

# Check that the keep-out is free on li1 to met4, and that the rest of each
# layer is covered but for the pins' pull-backs
set keepout_area [area $keepout]
foreach layer $obstructed_layers {
  set boxes [expr {[info exists obstructions($layer)] ? $obstructions($layer) : {}}]
  foreach box $boxes {
    if {[overlap $box $keepout]} {
      fail "$layer obstruction ([join $box {, }]) lies in the keep-out"
    }
  }
  set open_area [expr {$width * $height - $keepout_area - $covered($layer)}]
  set pin_area 0.0
  foreach {name shape} $signal_pins {
    if {[lindex $shape 0] eq $layer} {
      set pitch [microns [[$tech findLayer $layer] getPitch]]
      set pin_area [expr {$pin_area + [area [bloat [lrange $shape 1 4] [expr {2 * $pitch}]]]}]
    }
  }
  if {$open_area > $pin_area + 1.0} {
    fail [format "%s leaves %.1f um2 open outside the keep-out, more than the %.1f um2 of pin pull-backs" $layer $open_area $pin_area]
  }
}
set strap_area 0.0
foreach box $strap_boxes {
  set strap_area [expr {$strap_area + [area $box]}]
}
if {$covered($strap_layer) + $strap_area < 0.99 * $width * $height} {
  fail [format "%s obstructions and straps cover %.1f%% of the outline" $strap_layer \
    [expr {100.0 * ($covered($strap_layer) + $strap_area) / ($width * $height)}]]
}

# Check that each signal pin lies on the edge and that no obstruction on its
# layer comes within the layer's spacing
foreach {name shape} $signal_pins {
  lassign $shape layer x0 y0 x1 y1
  if {!($x0 <= 1e-6 || $y0 <= 1e-6 || $x1 >= $width - 1e-6 || $y1 >= $height - 1e-6)} {
    fail "pin $name is not on the edge"
  }
  set spacing [microns [[$tech findLayer $layer] getSpacing]]
  foreach box [expr {[info exists obstructions($layer)] ? $obstructions($layer) : {}}] {
    if {[overlap $box [bloat [lrange $shape 1 4] $spacing]]} {
      fail "pin $name: $layer obstruction ([join $box {, }]) within $spacing um"
      break
    }
  }
}

# Place the abstract in a test top, and let the router find access points
# on every signal pin
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip top]
set margin [expr {20 * $dbu}]
$block setDieArea [odb::new_Rect 0 0 [expr {[$master getWidth] + 2 * $margin}] [expr {[$master getHeight] + 2 * $margin}]]
set inst [odb::dbInst_create $block $master u_block]
$inst setLocation $margin $margin
$inst setPlacementStatus FIRM
foreach iterm [$inst getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  $iterm connect [odb::dbNet_create $block [$mterm getName]]
}
make_tracks
pin_access
set reached 0
foreach iterm [$inst getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$iterm getPrefAccessPoints]] == 0} {
    fail "pin [$mterm getName] has no access point"
  } else {
    incr reached
  }
}
puts "abstract: the router reached $reached of [expr {[llength $signal_pins] / 2}] signal pins"
if {$reached != [llength $signal_pins] / 2} {
  fail "the router reached $reached of [expr {[llength $signal_pins] / 2}] signal pins"
}

set verdict [expr {[llength $problems] ? "FAIL" : "pass"}]
puts "abstract: $abstract_file, [llength $problems] problems: $verdict"
exit [expr {[llength $problems] > 0}]
