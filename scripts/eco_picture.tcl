# ECO region picture

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.25}]
set margin 30.0

# Read the layout
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $sram_dir/sky130_sram_*kbyte_*.lef] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Read the nets that the ECO routed, the first column of its net list
set eco_nets {}
set channel [open $::env(ECO_NETS)]
foreach line [lrange [split [string trim [read $channel]] \n] 1 end] {
  set name [lindex [regexp -inline {\S+} $line] 0]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "picture: no net $name in $::env(DEF)"
  }
  dict set eco_nets [$net getName] $net
}
close $channel

# Keep only the ECO's nets in the clock class, so that they are drawn alone,
# and frame the cells on its new nets with a margin
set box {}
foreach net [$block getNets] {
  if {[dict exists $eco_nets [$net getName]]} {
    $net setSigType CLOCK
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match eco_* [$net getName]]} {
        continue
      }
      set cell [$inst getBBox]
      if {$box eq ""} {
        set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
      }
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$cell xMin])}] [expr {min($y0, [$cell yMin])}] \
        [expr {max($x1, [$cell xMax])}] [expr {max($y1, [$cell yMax])}]]
    }
  } elseif {[$net getSigType] eq "CLOCK"} {
    $net setSigType SIGNAL
  }
}
if {$box eq ""} {
  error "picture: the ECO added no net"
}
lassign $box x0 y0 x1 y1
set area [list [expr {$x0 / double($dbu) - $margin}] [expr {$y0 / double($dbu) - $margin}] \
  [expr {$x1 / double($dbu) + $margin}] [expr {$y1 / double($dbu) + $margin}]]
puts [format "picture: %d ECO nets, area (%.1f, %.1f) to (%.1f, %.1f) um" [dict size $eco_nets] {*}$area]

# Draw the cells with the ECO's wires over them
set options {}
foreach {control visible} {Nets/* false Nets/Clock true Layers/met5 false Instances/Physical/* false
    "Misc/Instances/Blockages" false "Misc/Instances/Names" false} {
  lappend options -display_option [list $control $visible]
}
save_image -area $area -resolution $resolution {*}$options $::env(IMAGE)
puts "picture: wrote $::env(IMAGE)"
