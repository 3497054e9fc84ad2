# Placement

source [file join [file dirname [info script]] setup.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Keep buffers off scan_clk. It is a plain net in functional mode, and the
# timing-driven placer and repair would give it a chain of inverters that
# the clock tree stage would have to undo.
set_dont_touch [get_nets scan_clk]

# Place for timing from the stitched placement
global_placement -timing_driven {*}$place_options -density $place_density -skip_initial_place
source $flow_scripts/spares.tcl

# Free the members of any placement region before repair, whose buffers
# join no region and would be legalized out of it
foreach region [[ord::get_db_block] getRegions] {
  puts "place: region [$region getName] released after global placement"
  odb::dbRegion_destroy $region
}

# Repair slew, capacitance and fanout, then legalize
estimate_parasitics -placement
repair_design
unset_dont_touch [get_nets scan_clk]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

save_stage 3_place -verilog

# Report placed timing at the slow corner
estimate_parasitics -placement
source $flow_scripts/report_place.tcl
