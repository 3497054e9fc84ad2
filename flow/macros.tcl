# Macro placement

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set keepout_x0 [expr {[$keepout xMin] / double($dbu)}]
set keepout_y0 [expr {[$keepout yMin] / double($dbu)}]

# Size the turned macros, the clusters and the stack
set banks [find_macros $bank_pattern]
set store [lindex [find_macros $store_pattern] 0]
if {[llength $banks] != 8} {
  error "expected 8 bank macros, found [llength $banks]"
}
set bank_width $bank_short
set bank_height $bank_long
set cluster_width [expr {2 * $bank_width + $channel_width}]
set store_width [expr {[[$store getMaster] getWidth] / double($dbu)}]
set store_height $store_short

# Centre the stack, and shift it west if the store would not fit east of it.
# The lane between bank 1 and the store carries the back end's wires to the
# stack, and at 15 um it overflowed in global routing.
set stack_x0 [expr {$core_x0 + ($core_x1 - $core_x0 - $stack_width) / 2}]
set east_room [expr {$store_width + $lane_min + $store_lane}]
set stack_x0 [expr {min($stack_x0, $core_x1 - $east_room - $stack_width)}]
set stack_x0 [expr {$core_x0 + floor(($stack_x0 - $core_x0) / $site_width) * $site_width}]
set stack_y0 [expr {$core_y0 + $south_strip}]
set stack_x1 [expr {$stack_x0 + $stack_width}]
set stack_y1 [expr {$stack_y0 + $stack_height}]
if {$keepout_y0 - $stack_y1 < $lane_min} {
  error [format "stack top %.2f is within %.1f um of the keep-out at %.2f" $stack_y1 $lane_min $keepout_y0]
}

# Pin and strap positions that follow the stack
set strap_macro_y $stack_y0
set clk_dsp_pin_x [expr {$stack_x0 + $cluster_width + $cluster_gap / 2}]
set ring_pin_middle [expr {$clk_dsp_pin_x + $cluster_width / 2}]
set west_pin_start $pin_edge_start
set east_pin_start $pin_edge_start

# Turn the west column R90 and the east column MXR90, so that port 0 faces the
# channel and the control pins sit at the south end
foreach inst $banks index {0 1 2 3 4 5 6 7} {
  set bank [expr {$index / 4}]
  set phase [expr {$index % 4}]
  set column [expr {$phase / 2}]
  set row [expr {$phase % 2}]
  set x [expr {$stack_x0 + $bank * ($cluster_width + $cluster_gap) + $column * ($bank_width + $channel_width)}]
  set y [expr {$stack_y0 + $row * ($bank_height + $column_gap)}]
  set orient [expr {$column == 0 ? "R90" : "MXR90"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus LOCKED
  puts [format "macros: %s at (%.2f, %.2f) %s" [$inst getName] $x $y $orient]
}

# Size the back-end logic area below the store from the named cells of its units
set back_end_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [regexp $back_end_pattern [$inst getName]]} {
    set master [$inst getMaster]
    set back_end_area [expr {$back_end_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set east_width [expr {$core_x1 - $stack_x1}]
set back_end_height [expr {$back_end_area / $back_end_density / $east_width}]

# Put the store upright above the back-end logic and the east pins, with
# port 0 facing down to that logic
set east_pins [llength [get_ports {m_axis_* sched_*}]]
set east_pin_top [expr {$pin_edge_start + $east_pins * $pin_pitch + $lane_min}]
set store_x [expr {$core_x1 - $lane_min - $store_width}]
set store_x [expr {$core_x0 + floor(($store_x - $core_x0) / $site_width) * $site_width}]
set store_y [expr {max($stack_y0, $core_y0 + $back_end_height, $east_pin_top)}]
set store_y [expr {$core_y0 + ceil(($store_y - $core_y0) / $row_height) * $row_height}]
place_macro -macro_name [$store getName] -location [list $store_x $store_y] -orientation R0 -exact
$store setPlacementStatus LOCKED
puts [format "macros: %s at (%.2f, %.2f) R0, %.0f um2 of back-end cells below" \
  [$store getName] $store_x $store_y $back_end_area]

# Block placement in lanes too narrow for a tap
proc gap_boxes {box others core keepout} {
  set found {}
  foreach {side x0 y0 x1 y1} [list \
      west  [$core xMin] [$box yMin] [$box xMin] [$box yMax] \
      east  [$box xMax] [$box yMin] [$core xMax] [$box yMax] \
      south [$box xMin] [$core yMin] [$box xMax] [$box yMin] \
      north [$box xMin] [$box yMax] [$box xMax] [$core yMax]] {
    foreach other [concat $others [list $keepout]] {
      if {[$other xMax] <= $x0 || [$other xMin] >= $x1 || [$other yMax] <= $y0 || [$other yMin] >= $y1} {
        continue
      }
      switch $side {
        west  { set x0 [expr {max($x0, [$other xMax])}] }
        east  { set x1 [expr {min($x1, [$other xMin])}] }
        south { set y0 [expr {max($y0, [$other yMax])}] }
        north { set y1 [expr {min($y1, [$other yMin])}] }
      }
    }
    lappend found [list $side $x0 $y0 $x1 $y1]
  }
  return $found
}
set macro_boxes {}
foreach inst [concat $banks [list $store]] {
  lappend macro_boxes [$inst getBBox]
}
set lane_limit [expr {round($lane_tap_min * $dbu)}]
foreach inst [concat $banks [list $store]] box $macro_boxes {
  set others [lsearch -all -inline -not -exact $macro_boxes $box]
  foreach gap [gap_boxes $box $others $core $keepout] {
    lassign $gap side x0 y0 x1 y1
    set lane [expr {$side eq "west" || $side eq "east" ? $x1 - $x0 : $y1 - $y0}]
    if {$lane > 0 && $lane < $lane_limit} {
      odb::dbBlockage_create $block $x0 $y0 $x1 $y1
      puts [format "macros: %s lane of %.2f um blocked" $side [expr {$lane / double($dbu)}]]
    }
  }
}

# Keep logic out of the area north of the stack, which carries no data flow,
# so that every clk_dsp sink stays within reach of the south pin. The blockage
# is soft because the rows there keep their taps for fill and decap.
set north_y0 [expr {$stack_y1 + $lane_min}]
set north [odb::dbBlockage_create $block [$core xMin] [expr {round($north_y0 * $dbu)}] \
  [$keepout xMin] [$core yMax]]
$north setSoft
puts [format "macros: no logic north of %.2f um" $north_y0]

# Keep the back end below the top of the store as well, next to the east pins
set store_box [$store getBBox]
set east [odb::dbBlockage_create $block [expr {round($stack_x1 * $dbu)}] \
  [expr {[$store_box yMax] + round($lane_min * $dbu)}] [$core xMax] [$keepout yMin]]
$east setSoft

# Keep logic out of the gap between the two rows of banks where
# row_gap_blockage is set. The gap is a routing channel: the upper row's
# control pins and the lower row's port-1 pins face it, and the nets between
# the columns cross it.
if {$row_gap_blockage} {
  set gap_y0 [expr {$stack_y0 + $bank_height}]
  set gap [odb::dbBlockage_create $block [expr {round($stack_x0 * $dbu)}] [expr {round($gap_y0 * $dbu)}] \
    [expr {round($stack_x1 * $dbu)}] [expr {round(($gap_y0 + $column_gap) * $dbu)}]]
  $gap setSoft
  puts [format "macros: no logic in the row gap from %.2f to %.2f um" $gap_y0 [expr {$gap_y0 + $column_gap}]]
}

# Keep logic out of the channels' interiors above the mouth, leaving bands
# along the walls for the read flops
for {set bank 0} {$bank < 2} {incr bank} {
  set x0 [expr {$stack_x0 + $bank * ($cluster_width + $cluster_gap) + $bank_width + $read_flop_band}]
  set x1 [expr {$x0 + $channel_width - 2 * $read_flop_band}]
  set y0 [expr {$stack_y0 + $channel_mouth}]
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($stack_y1 * $dbu)}]]
  $blockage setSoft
}
