# Fill and final database

source [file join [file dirname [info script]] corners.tcl]

# Pull the met1 keep-out back by the wide-metal spacing, because the rails and
# the last cell of each cut row end exactly at its west edge. Routing is done,
# so no wire can enter the strip that this frees.
set block [ord::get_db_block]
set met1 [[ord::get_db_tech] findLayer met1]
set pullback [expr {round($keepout_met1_pullback * [$block getDefUnits])}]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $met1} {
    odb::dbObstruction_create $block $met1 [expr {[$box xMin] + $pullback}] [expr {[$box yMin] + $pullback}] \
      [$box xMax] [$box yMax]
    odb::dbObstruction_destroy $obstruction
  }
}

# Put a filler cell in the free site west of each cell with an npc notch, so
# that no decap abuts the notch and breaks npc.2
set spacer [[ord::get_db] findMaster [lindex $fill_masters end]]
set spacers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $npc_notch_masters} {
    continue
  }
  lassign [$inst getLocation] x y
  set filler [odb::dbInst_create $block $spacer NPC_SPACER_$spacers]
  $filler setOrient [$inst getOrient]
  $filler setLocation [expr {$x - [$spacer getWidth]}] $y
  $filler setPlacementStatus PLACED
  incr spacers
}
puts "final: $spacers filler cells beside npc notches"

# Fill the rows with decap, and the gaps under three sites with filler cells
filler_placement [concat $decap_masters $fill_masters]
check_placement -verbose

# Tie the new cells to the grid
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect

# Write the database before any extraction, which drops the router's patches
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog -remove_cells $fill_masters $flow_dir/6_final.v

# Count router violations and antennas on the final layout
drt::check_drc -output_file $flow_dir/6_final_drc.rpt
check_antennas -report_file $flow_dir/6_final_antennas.rpt

# Extract each corner with its own rules
foreach corner {slow fast} rules [list $slow_rules $fast_rules] {
  extract_parasitics -ext_model_file $rules
  write_spef $flow_dir/6_final_$corner.spef
}
foreach mode $modes {
  foreach corner {slow fast} {
    read_spef -corner ${mode}_$corner $flow_dir/6_final_$corner.spef
  }
}

# Report timing in every mode at both corners
set report $flow_dir/6_final_timing.rpt
report_slack final
foreach mode $modes {
  foreach corner {slow fast} {
    report_checks -scenes ${mode}_$corner -path_delay min_max -group_path_count 3 -sort_by_slack -digits 3 \
      > $report.${mode}_$corner
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/6_final_limits.rpt
