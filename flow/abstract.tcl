# Block abstract

source [file join [file dirname [info script]] config.tcl]
source $flow_library/stage.tcl
source $flow_library/timing.tcl

set corner [lindex $stage_corners 0]
start_stage [list $corner]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Obstruct li1 to met4 whole outside the keep-out, and met5 between the
# straps. The keep-out leaves li1 free too, because the block has no cell
# there and the process monitor's cells need it.
set abstract_layers {li1 met1 met2 met3 met4}
set abstract_free_layers {li1 met1 met2 met3 met4}
set abstract_strap_layer met5
set abstract_pullback_pitches 2

# Find the keep-out from its routing obstructions
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || [$layer getName] ni $keepout_layers} {
    continue
  }
  if {$keepout eq ""} {
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign $keepout x0 y0 x1 y1
  set keepout [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
if {$keepout eq ""} {
  error "views: no keep-out obstruction on [join $keepout_layers {, }]"
}

# Pull the obstruction back around each signal pin by two pitches of its
# layer, so that the pin can be reached on that layer alone
set pullbacks {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      dict set pullbacks [$layer getName] [expr {$abstract_pullback_pitches * [$layer getPitch] / double($dbu)}]
    }
  }
}

# Take the clock ports from the sources of every mode's clocks
define_scenes $modes [list $corner]
read_mode_constraints $modes
set clock_ports {}
foreach mode $modes {
  set_mode $mode
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set name [get_full_name $source]
      if {[get_property $source is_port] && $name ni $clock_ports} {
        lappend clock_ports $name
      }
    }
  }
}
if {$clock_ports eq ""} {
  error "views: no clock of [join $modes {, }] has a port as its source"
}

# Write the settings for the block abstract and the full abstract
set settings [open $::env(VIEW_OUT).settings w]
puts $settings "keepout [join [lmap value $keepout {format %.3f [expr {$value / double($dbu)}]}] ,]"
puts $settings "keepout_layers $abstract_free_layers"
puts $settings "layers $abstract_layers"
puts $settings "strap_layer $abstract_strap_layer"
puts $settings "clock_ports [lsort $clock_ports]"
dict for {name value} $pullbacks {
  puts $settings [format "pullback %s=%.3f" $name $value]
}
close $settings
write_abstract_lef $::env(VIEW_OUT).raw
puts "views: wrote $::env(VIEW_OUT).raw and $::env(VIEW_OUT).settings"
