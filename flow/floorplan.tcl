# Floorplan

source [file join [file dirname [info script]] setup.tcl]
source $flow_scripts/scan.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Sum cell area as the scan-inserted netlist will have it
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set twin [scan_twin $inst]
  if {$twin ne ""} {
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "floorplan: cells %.0f um2 with scan flops, macros %.0f um2" $cell_area $macro_area]

# Size the die for the target over the core outside the keep-out
proc free_core_area {width} {
  global aspect_ratio core_margin keepout_width_share keepout_height_share
  set height [expr {$width / $aspect_ratio}]
  set core [expr {($width - 2 * $core_margin) * ($height - 2 * $core_margin)}]
  set keepout [expr {($keepout_width_share * $width - $core_margin) * ($keepout_height_share * $height - $core_margin)}]
  return [expr {$core - $keepout}]
}
set needed [expr {($cell_area + $macro_area) / $target_utilization}]
set low 100.0
set high 20000.0
while {$high - $low > 0.01} {
  set mid [expr {($low + $high) / 2}]
  if {[free_core_area $mid] < $needed} { set low $mid } else { set high $mid }
}
set die_width $high
puts [format "floorplan: %.0f um wide for %.0f%% utilization" $die_width [expr {100 * $target_utilization}]]

# Snap the margins to whole sites and rows
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set site_master [$lib findSite $site]
  }
}
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set row_height [expr {[$site_master getHeight] / double($dbu)}]
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]

# Keep the bank stack below the keep-out and the store beside it
set bank_master [[lindex [find_macros $bank_pattern] 0] getMaster]
set store_master [[lindex [find_macros $store_pattern] 0] getMaster]
set bank_long [expr {[$bank_master getWidth] / double($dbu)}]
set bank_short [expr {[$bank_master getHeight] / double($dbu)}]
set store_short [expr {[$store_master getHeight] / double($dbu)}]
set stack_height [expr {2 * $bank_long + $column_gap}]
set stack_width [expr {4 * $bank_short + 2 * $channel_width + $cluster_gap}]
set height_floor [expr {($margin_y + $south_strip + $stack_height + $lane_min + $row_height) / (1.0 - $keepout_height_share)}]
set width_floor [expr {2 * $margin_x + $stack_width + 2 * ($store_short + 2 * $lane_min)}]

# Another macro arrangement checks its own fit
if {$macro_script ne "macros.tcl"} {
  set height_floor 0.0
  set width_floor 0.0
}

# A build that must fit the slot of an earlier layout takes its die width,
# as long as the macros fit, and its utilization follows
if {$fixed_die_width ne ""} {
  if {$fixed_die_width < max($height_floor * $aspect_ratio, $width_floor)} {
    error [format "floorplan: the macros do not fit a die %.2f um wide" $fixed_die_width]
  }
  set die_width $fixed_die_width
  puts [format "floorplan: die width fixed at %.2f um, %.1f%% utilization" $die_width \
    [expr {100 * ($cell_area + $macro_area) / [free_core_area $die_width]}]]
}
set die_width [expr {max($die_width, $height_floor * $aspect_ratio, $width_floor)}]

# Snap the core to whole sites and rows
set sites [expr {int(ceil(($die_width - 2 * $margin_x) / $site_width))}]
if {$fixed_die_width ne ""} {
  set sites [expr {int(round(($die_width - 2 * $margin_x) / $site_width))}]
}
set rows [expr {int(ceil(($die_width / $aspect_ratio - 2 * $margin_y) / $row_height))}]
if {$fixed_die_height ne ""} {
  set rows [expr {int(round(($fixed_die_height - 2 * $margin_y) / $row_height))}]
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_tracks
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, %d rows" \
  $die_width $die_height $core_width $core_height $rows]

# Reserve the northeast keep-out on the site grid, as a share of the die or
# at a fixed size in sites and rows
set keepout_x [expr {$margin_x + floor(((1.0 - $keepout_width_share) * $die_width - $margin_x) / $site_width) * $site_width}]
set keepout_y [expr {$margin_y + floor(((1.0 - $keepout_height_share) * $die_height - $margin_y) / $row_height) * $row_height}]
if {$keepout_sites ne ""} {
  set keepout_x [expr {$die_width - $keepout_sites * $site_width}]
  set keepout_y [expr {$die_height - $keepout_rows * $row_height}]
}
set keepout [odb::Rect]
$keepout init [expr {round($keepout_x * $dbu)}] [expr {round($keepout_y * $dbu)}] \
  [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
odb::dbBlockage_create $block [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]
foreach layer $keepout_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]
}
puts [format "floorplan: keep-out from (%.2f, %.2f) to the northeast corner" $keepout_x $keepout_y]
if {$keepout_sites ne ""} {
  set free [expr {$core_width * $core_height - ($die_width - $margin_x - $keepout_x) * ($die_height - $margin_y - $keepout_y)}]
  puts [format "floorplan: keep-out %.2f x %.2f um, %.1f%% utilization of %.0f um2 outside it" \
    [expr {$die_width - $keepout_x}] [expr {$die_height - $keepout_y}] [expr {100 * ($cell_area + $macro_area) / $free}] $free]
}

# Cut the rows short of the keep-out, the one touching it too, because its
# upper rail would lie half inside. The rails run 0.1 um past a row's last
# site, so each cut row stops one site before the keep-out.
set cut_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] >= [$keepout yMin] && [$box xMax] > [$keepout xMin]} {
    lappend cut_rows $row
  }
}
foreach row $cut_rows {
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  lassign [$row getOrigin] x y
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site $x $y $orient HORIZONTAL \
    [expr {([$keepout xMin] - $x) / $spacing - 1}] $spacing
}

# Swap flops for scan flops
swap_scan_flops

# Place macros, pins, taps and grid
source $flow_scripts/$macro_script
source $flow_scripts/pins.tcl
source $flow_scripts/tapcells.tcl
source $flow_scripts/pdn.tcl

save_stage 1_floorplan
