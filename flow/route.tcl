# Global and detailed routing

source [file join [file dirname [info script]] corners.tcl]
report_slack route

# Cut global routing capacity per layer before the first route
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# Keep a free site beside conb_1, and on the notch's side of the cells with
# an npc notch, because their npc shapes break npc.2 against some
# neighbours (o21ai_0, buf_1, decap_12)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters $npc_notch_masters -left 1 -right $npc_notch_mirrored

# Buffer the ports
buffer_ports
detailed_placement

# Route globally
global_route -congestion_report_file $flow_dir/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack global_route

# Repair limits, setup and hold in every mode at both corners, and route the
# changed nets again. A second round repairs the nets that the reroute led
# round congestion.
foreach round {1 2} {
  global_route -start_incremental
  repair_all_modes $hold_margin
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $flow_dir/5_route_congestion_repaired.rpt
  estimate_parasitics -global_routing
  report_slack "repaired $round"
}

# Repair antennas on the global routes
repair_antennas $diode_master -ratio_margin $antenna_margin
check_antennas
estimate_parasitics -global_routing
report_slack global_route_final
write_db $flow_dir/5_global_route.odb

# Route in detail on the signal layers, leaving met5 to the grid
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $flow_dir/5_route_drc.rpt
check_antennas -report_file $flow_dir/5_route_antennas.rpt

save_stage 5_route
