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

# Put a filler cell in the free site west of each cell with an npc notch
set spacers [place_npc_spacers]
puts "final: $spacers filler cells beside npc notches"

# Fill the rows with decap, and the gaps under three sites with filler cells
filler_placement [concat $decap_masters $fill_masters]
check_placement -verbose

# Tie the new cells to the grid
connect_supplies

# Write the database before any extraction, which drops the router's patches
save_stage 6_final -verilog -remove_cells $fill_masters

# Count router violations and antennas on the final layout
drt::check_drc -output_file $flow_dir/6_final_drc.rpt
check_antennas -report_file $flow_dir/6_final_antennas.rpt

# Extract every corner of the views, and time every mode at the stage corners
extract_corners 6_final $view_corners
read_scene_parasitics 6_final $modes $stage_corners
report_slack final
write_timing_reports 6_final
