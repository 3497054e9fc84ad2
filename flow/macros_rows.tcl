# Macro placement in rows, for an outline too narrow for the turned stack
#
# Six banks lie unturned in two rows of three below the keep-out's lower
# edge, the lower row mirrored, so that both rows' port-0 edges face a read
# channel between them. Two more banks lie above them, west of the keep-out,
# facing a second channel above the upper row's port-1 edge, and the store
# lies above those, facing them across a third. Channels between unturned
# rows open only at their ends and through the gaps between the banks, so
# the rows keep the whole width and wide gaps, and the back-end logic takes
# the east column beyond them. The front end takes the northwest.

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set keepout_x0 [expr {[$keepout xMin] / double($dbu)}]
set keepout_y0 [expr {[$keepout yMin] / double($dbu)}]

proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}
proc snap_up {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

set banks [find_macros $bank_pattern]
set store [lindex [find_macros $store_pattern] 0]
if {[llength $banks] != 8} {
  error "expected 8 bank macros, found [llength $banks]"
}
set bank_width $bank_long
set dout0_offset ""
set dout0_end ""
foreach mterm [[[lindex $banks 0] getMaster] getMTerms] {
  if {[string match dout0* [$mterm getName]]} {
    set box [$mterm getBBox]
    set x [expr {[$box xMin] / double($dbu)}]
    set dout0_offset [expr {$dout0_offset eq "" ? $x : min($dout0_offset, $x)}]
    set x [expr {[$box xMax] / double($dbu)}]
    set dout0_end [expr {$dout0_end eq "" ? $x : max($dout0_end, $x)}]
  }
}
set bank_height $bank_short
set store_turned_width $store_short
set store_turned_height [expr {[[$store getMaster] getWidth] / double($dbu)}]

# Rows A and B: three banks each, from the west lane. The gaps and the lane
# carry the nets between the channels, the front end's most of all.
set row_xs [list [snap_up [expr {$core_x0 + $row_west_lane}] $core_x0 $site_width]]
foreach gap $bank_gaps {
  lappend row_xs [snap_up [expr {[lindex $row_xs end] + $bank_width + $gap}] $core_x0 $site_width]
}
set row_x0 [lindex $row_xs 0]
set row_x1 [expr {[lindex $row_xs end] + $bank_width}]
set row_a_y [snap_up [expr {$core_y0 + $south_strip}] $core_y0 $row_height]
set row_b_y [snap_up [expr {$row_a_y + $bank_height + $channel_width}] $core_y0 $row_height]
set row_b_top [expr {$row_b_y + $bank_height}]
if {$row_b_top + $lane_min > $keepout_y0} {
  error [format "macros: row B top %.2f is within %.1f um of the keep-out at %.2f" $row_b_top $lane_min $keepout_y0]
}
if {$core_x1 - $row_x1 < $back_end_width} {
  error [format "macros: %.2f um east of the rows, under %.1f um" [expr {$core_x1 - $row_x1}] $back_end_width]
}

# Row C: two banks west of the keep-out, with room east of them for the
# ties of the port-1 pins on that edge
set row_c_pitch [snap_up [expr {$bank_width + $row_c_gap}] 0.0 $site_width]
set row_c_x1 [expr {$keepout_x0 - $row_c_east_lane}]
set row_c_x0 [snap_down [expr {$row_c_x1 - $row_c_pitch - $bank_width}] $core_x0 $site_width]
set row_c_y [snap_up [expr {$row_b_top + $upper_channel_width}] $core_y0 $row_height]
set row_c_top [expr {$row_c_y + $bank_height}]

# Store: upright above the middle of row C, port 0 down across its own channel
set store_width [expr {[[$store getMaster] getWidth] / double($dbu)}]
set store_height $store_short
set store_x [snap_down [expr {($row_c_x0 + $row_c_x1 - $store_width) / 2}] $core_x0 $site_width]
set store_y [snap_up [expr {$row_c_top + $store_channel_width}] $core_y0 $row_height]
if {$store_y + $store_height + $lane_min > $core_y1} {
  error [format "macros: store top %.2f is within %.1f um of the core edge" [expr {$store_y + $store_height}] $lane_min]
}

# clk_dsp goes under the middle of row C and the store, whose clock pins and
# read flops are the farthest sinks. The back-end logic east of the rows is
# held below the height at which it would lie farther still.
set clk_dsp_pin_x [snap_down [expr {$store_x + $store_width / 2}] $core_x0 $site_width]
set store_clock_reach [expr {abs($clk_dsp_pin_x - $store_x) + $store_y}]
set back_end_top [snap_down [expr {$store_clock_reach - ($core_x1 - $clk_dsp_pin_x)}] $core_y0 $row_height]
set east_pins [llength [get_ports {m_axis_* sched_*}]]
set east_pin_start $pin_edge_start
if {$east_pin_start + $east_pins * $pin_pitch + $lane_min > $back_end_top} {
  error [format "macros: the east pins reach above the back end's top at %.2f um" $back_end_top]
}

# Place: the lower row mirrored (MX), the others upright. Banks
# mirrored east to west as well, with their clock pins toward clk_dsp, gave
# the clock tree a later insertion (runs/r28_compact_floorplan.rst).
set placements {}
foreach index {0 1 4} x $row_xs {
  lappend placements [lindex $banks $index] $x $row_a_y MX
}
foreach index {2 3 5} x $row_xs {
  lappend placements [lindex $banks $index] $x $row_b_y R0
}
foreach index {6 7} column {0 1} {
  lappend placements [lindex $banks $index] [expr {$row_c_x0 + $column * $row_c_pitch}] $row_c_y R0
}
lappend placements $store $store_x $store_y R0
foreach {inst x y orient} $placements {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus LOCKED
  puts [format "macros: %s at (%.2f, %.2f) %s" [$inst getName] $x $y $orient]
}
puts [format "macros: rows A and B from x %.2f to %.2f, row C from %.2f to %.2f, back end %.2f um wide up to y %.2f" \
  $row_x0 $row_x1 $row_c_x0 [expr {$row_c_x0 + $row_c_pitch + $bank_width}] [expr {$core_x1 - $row_x1}] $back_end_top]

# Every macro edge keeps a lane to the core edge, the keep-out and the others
set boxes [lmap inst [concat $banks [list $store]] {$inst getBBox}]
set lane_units [expr {round($lane_min * $dbu)}]
foreach box $boxes {
  foreach other [concat [lsearch -all -inline -not -exact $boxes $box] [list $keepout]] {
    set gap_x [expr {max([$other xMin] - [$box xMax], [$box xMin] - [$other xMax])}]
    set gap_y [expr {max([$other yMin] - [$box yMax], [$box yMin] - [$other yMax])}]
    if {max($gap_x, $gap_y) < $lane_units} {
      error [format "macros: lane of %.2f um between macros at (%.2f, %.2f) and (%.2f, %.2f)" \
        [expr {max($gap_x, $gap_y) / double($dbu)}] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$other xMin] / double($dbu)}] [expr {[$other yMin] / double($dbu)}]]
    }
  }
  foreach distance [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
      [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]] {
    if {$distance < $lane_units} {
      error [format "macros: lane of %.2f um to the core edge" [expr {$distance / double($dbu)}]]
    }
  }
}

# Keep logic within the clk_dsp reach of the pin: soft blockages step down
# in columns from the reach line, |x - pin| + y, at the height of the
# store's clock pin, leaving the front end region to the sample domain.
# Keep it out of the upper channel too, but for a band along row C's port-0
# edge for its read flops and address drivers, since every other net there
# must cross row B. Soft, so that the rows keep taps, fill and decap.
proc soft_blockage {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}
set front_end_x1 [expr {$row_c_x0 - $lane_min}]
set front_end_y0 [expr {$row_b_top + $lane_min}]
set reach_columns 0
for {set x0 $core_x0} {$x0 < $core_x1} {set x0 $x1} {
  set x1 [expr {min($x0 + $reach_step, $core_x1)}]
  set y0 [expr {$store_clock_reach - max(abs($x0 - $clk_dsp_pin_x), abs($x1 - $clk_dsp_pin_x))}]
  set y0 [snap_up [expr {max($y0, $core_y0)}] $core_y0 $row_height]
  set y1 [expr {$x1 > $keepout_x0 ? $keepout_y0 : $core_y1}]
  if {$x1 <= $front_end_x1} {
    set y1 [expr {min($y1, $front_end_y0)}]
  }
  if {$y0 < $y1} {
    soft_blockage $x0 $y0 $x1 $y1
    incr reach_columns
  }
}
puts [format "macros: logic held within %.0f um of clk_dsp by %d soft blockages" $store_clock_reach $reach_columns]
soft_blockage $row_c_x0 $row_b_top [expr {$row_c_x1 + $lane_min}] [expr {$row_c_y - $read_flop_band}]

# Hold the sample domain's units in the front end region beside its pins.
# Left free, the placer pulls its configuration registers and resampler
# coefficients south toward the ring node, beyond the clk_smp reach. The
# placer places a region's members apart from the rest, so the region takes
# the units' unnamed logic too: each unnamed cell joins the side that most
# of its neighbours belong to, over nets of up to 30 pins.
proc front_end_cells {pattern} {
  set block [ord::get_db_block]
  set label [dict create]
  set open {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set name [$inst getName]
    if {[regexp $pattern $name]} {
      dict set label $name 1
    } elseif {[string match u_* $name]} {
      dict set label $name 0
    } else {
      lappend open $inst
    }
  }
  set neighbours [dict create]
  foreach inst $open {
    set names {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getITermCount] > 30} {
        continue
      }
      foreach other [$net getITerms] {
        lappend names [[$other getInst] getName]
      }
    }
    dict set neighbours [$inst getName] $names
  }
  for {set round 0} {$round < 100} {incr round} {
    set found {}
    dict for {name names} $neighbours {
      set votes {0 0}
      foreach other $names {
        if {[dict exists $label $other]} {
          lset votes [dict get $label $other] [expr {[lindex $votes [dict get $label $other]] + 1}]
        }
      }
      lassign $votes core front
      if {$core + $front > 0} {
        lappend found $name [expr {$front > $core ? 1 : 0}]
      }
    }
    if {$found eq ""} {
      break
    }
    foreach {name value} $found {
      dict set label $name $value
      dict unset neighbours $name
    }
  }
  set cells {}
  dict for {name value} $label {
    if {$value} {
      lappend cells [$block findInst $name]
    }
  }
  return $cells
}
set front_end_box [list $core_x0 [expr {$row_b_top + $lane_min}] $front_end_x1 $core_y1]
set region [odb::dbRegion_create $block front_end]
odb::dbBox_create $region {*}[lmap value $front_end_box {expr {round($value * $dbu)}}]
set front_end_area 0.0
set members [front_end_cells $front_end_pattern]
foreach inst $members {
  $region addInst $inst
  set master [$inst getMaster]
  set front_end_area [expr {$front_end_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
lassign $front_end_box x0 y0 x1 y1
puts [format "macros: %d front end cells, %.0f um2, held from (%.2f, %.2f) to (%.2f, %.2f), %.0f%% of it" \
  [llength $members] $front_end_area $x0 $y0 $x1 $y1 [expr {100 * $front_end_area / (($x1 - $x0) * ($y1 - $y0))}]]

# Pins and straps. The west pins sit halfway up the front end, beside row C.
# The ring pins sit at the west end of the south edge, so that the ring node
# lies on the way from the register ring to the sample domain's registers,
# whose clock pin is on the west edge.
set strap_macro_y $store_y
set west_pins [llength [get_ports {clk_smp smp_rst_n smp_valid smp_i* smp_q*}]]
set west_pin_start [expr {($row_b_top + $lane_min + $core_y1 - $west_pins * $pin_pitch) / 2}]
set ring_pin_middle [expr {$row_x0 + $bank_width / 2}]
puts [format "macros: clk_dsp at x %.2f, %.0f um from the store's clock pin" $clk_dsp_pin_x $store_clock_reach]
