# Placed timing and area report

set report $flow_dir/3_place_timing.rpt
set summary [open $flow_dir/3_place_summary.txt w]

# Print the worst setup slack of every clock
foreach clock [get_clocks *] {
  set name [get_full_name $clock]
  set ends [find_timing_paths -path_delay max -group_path_count 1 -path_group $name]
  if {$ends eq ""} {
    continue
  }
  set end [lindex $ends 0]
  set line [format "place: %-9s worst slack %7.3f ns, %s to %s" $name [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  puts $line
  puts $summary $line
}

# Write the worst paths of every clock
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 1 -digits 3 >> $report
report_tns >> $report
report_wns >> $report

# Utilization by the floorplan's definition
set block [ord::get_db_block]
set dbu2 [expr {double([$block getDefUnits]) ** 2}]
set cells 0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu2}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    set cells [expr {$cells + $area}]
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set keepout_area 0.0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    set keepout_area [expr {$dx * double($dy) / $dbu2}]
  }
}
set line [format "place: cells %.0f um2, macros %.0f um2, core outside keep-out %.0f um2, utilization %.1f%%" \
  $cells $macros [expr {[$core dx] * double([$core dy]) / $dbu2 - $keepout_area}] \
  [expr {100 * ($cells + $macros) / ([$core dx] * double([$core dy]) / $dbu2 - $keepout_area)}]]
puts $line
puts $summary $line
close $summary
