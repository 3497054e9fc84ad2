# Layout settings

set design milnthorpe_demod
set flow_scripts [file dirname [file normalize [info script]]]
set flow_library $flow_scripts/lib
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set final_stage 7_eco
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set sram_views [expr {[info exists ::env(SRAM_VIEWS)] ? $::env(SRAM_VIEWS) : "build/synth/views"}]
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set macro_lef [lmap master $sram_masters {file join $sram_views $master.lef}]
set sram_libs [lmap master $sram_masters {file join $sram_views $master.lib}]
set slow_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set typical_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set fast_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set slow_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set typical_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
set fast_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
set site unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

# Modes and corners, main ones first. The layout stages time and repair at
# the stage corners, and the hand-off views add the typical one.
set modes {func shift capture}
set constraints_dir [file dirname [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]]
set stage_corners {slow fast}
set view_corners {slow typical fast}
set view_mode func
set corner_liberty [dict create slow $slow_lib typical $typical_lib fast $fast_lib]
set corner_rules [dict create slow $slow_rules typical $typical_rules fast $fast_rules]

# The kit has typical views only for the SRAMs, so every corner reads those,
# from run-time copies without their pin slew limit
set macro_liberty [dict create slow $sram_libs typical $sram_libs fast $sram_libs]

# Floorplan
set target_utilization 0.45
set fixed_die_width ""
set fixed_die_height ""
set aspect_ratio 1.25
set core_margin 10.0
set keepout_width_share 0.25
set keepout_height_share [expr {1.0 / 3}]
set keepout_layers {met1 met2 met3 met4}
set keepout_sites ""
set keepout_rows ""

# Macros
set macro_script macros.tcl
set bank_pattern {^u_burst_buffer[./].*u_ram[./]}
set store_pattern {^u_freq_estimator[./]u_store[./]}
set south_strip 120.0
set channel_width 140.0
set cluster_gap 60.0
set column_gap 60.5
set lane_min 15.0
set lane_tap_min 14.0
set store_lane 40.0
set back_end_density 0.55
set back_end_pattern {^(u_freq_estimator|u_phase_tracker|u_stream_out)[./]}
set read_flop_band 30.0
# A soft blockage over the gap between the rows of banks (0: none)
set row_gap_blockage 0
set channel_mouth 140.0

# Pins
set pin_layer_horizontal met3
set pin_layer_vertical met2
set pin_edge_start 40.0
set pin_pitch 6.0
set pin_reference ""

# Grid
set power_net VDD
set power_pins {^(VPWR|VPB|vccd1)$}
set ground_net VSS
set ground_pins {^(VGND|VNB|vssd1)$}
set rail_width 0.48
set met4_width 1.6
set met4_pitch 54.4
set met5_width 1.6
set met5_pair_spacing 1.8
set met5_pitch 57.2
set macro_ring_vss_centre 2.23

# Routing
set signal_layers met1-met4
set clock_layers met3-met4
set supply_top_layer met5
# Leave every layer its full track count. Cuts of 0.05 to 0.45 left the gaps
# between the SRAM rows over the cut capacity, and detailed routing closes
# with all tracks in use.
set layer_adjustments {met1 0.0 met2 0.0 met3 0.0 met4 0.0}
set diode_master sky130_fd_sc_hd__diode_2
set antenna_margin 30
set hold_margin 0.1
set keepout_met1_pullback 0.28
set npc_notch_masters {sky130_fd_sc_hd__and2_0}
# 1: the notch of such a cell placed mirrored in x (S, FN) lies on its east
# side, so legalization keeps a free site on both sides and the spacer goes
# on the notch's side; 0: west of every such cell
set npc_notch_mirrored 0

# Fill
set decap_masters {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}
set fill_masters {sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# Taps
set tap_distance 14
set macro_row_halo 2.0

# Clock controllers
set occ_pattern {^u_occ_(dsp|smp)[./]}
set occ_pattern_dsp {^u_occ_dsp[./]}
set occ_pattern_smp {^u_occ_smp[./]}

# Scan
set scan_chain_count 8
set scan_domains {dsp u_occ_dsp smp u_occ_smp}
set scan_excluded $occ_pattern
set scan_end_excluded {[./]stage1_q}
set scan_enable_port scan_en
set scan_enable_bin 250.0
set scan_enable_leaf_buffer sky130_fd_sc_hd__buf_8

# Placement
set place_density 0.55
set place_options {}
set first_place_density 0.55

# Spares. One cluster of these cells, tied low from one tie cell, goes on
# each grid point that falls on logic rows.
set spare_prefix spare_
set spare_pitch 140.0
set spare_tie sky130_fd_sc_hd__conb_1
set spare_cells {
  sky130_fd_sc_hd__inv_2 2
  sky130_fd_sc_hd__nand2_2 1
  sky130_fd_sc_hd__nor2_2 1
  sky130_fd_sc_hd__mux2_2 1
  sky130_fd_sc_hd__sdfrtp_1 1
}

# ECO. The stage on the routed database repairs every scene whose setup or
# hold slack lies under these margins, and every slew or load violation. The
# hold margin covers the 10 ps by which the flow's hold slack has read above
# sign-off's.
set eco_setup_margin 0.0
set eco_hold_margin 0.02
set eco_antenna_rounds 3
# Repair rounds, each on the extraction of the last one's wires: a buffer
# that repair puts at the far end of a long net can leave the near part of
# the net over the slew limit until the next round
set eco_repair_rounds 3
# Clock pins that the ECO puts a delay buffer in front of, each with the
# buffer's master
set eco_clock_delays {}
# Metal patches that the ECO adds to a net's wiring, each {layer net x1 y1
# x2 y2} in um
set eco_metal_patches {}

# Clock tree
set cts_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_root_buffer sky130_fd_sc_hd__clkbuf_16
set cts_tree_buffer sky130_fd_sc_hd__clkbuf_16
set cts_delay_buffer sky130_fd_sc_hd__clkbuf_4
set cts_port1_buffer sky130_fd_sc_hd__clkbuf_8
# The SRAMs' port-1 clock pins: "tree" takes each off the clock tree and
# hangs it on buffers of its own fed ahead of the port-0 pin's leaf buffer;
# "rtl" leaves each as the RTL drives it (tied low where port 0 is gated)
set cts_port1_clocks tree
set clock_mux_master sky130_fd_sc_hd__mux2_8

# Leaf drivers. These group sizes keep the clock pin slew under 0.15 ns at
# the typical corner.
set clock_gate_masters sky130_fd_sc_hd__sdlclkp_*
set clock_gate_leaf_sinks 8
set clock_gate_leaf_span 80.0
set cts_leaf_sinks 20
set cts_leaf_span 150.0

# Trunks. The ring wire cost is in ns per um between the ring clock mux and
# the core tree net it joins. clk_dsp is balanced 0.1 ns under its latest
# branch to keep its insertion delay under the limit, and clk_smp to its
# latest branch to keep its skew under the limit.
set cts_root_count 8
set cts_fanouts {6}
set cts_ring_roots 4
set cts_ring_mux_place ""
set cts_ring_balance 0
set cts_ring_join_at_mux 0
set cts_top_span 1000.0
set cts_bottom_sinks 10
set cts_bottom_span 400.0
set cts_delay_step 0.25
set cts_balance_margin {clk_dsp 0.1 clk_smp 0.0}
set cts_ring_wire_cost 0.0005
# Top groups of fewer leaf drivers than this join the nearest group (0: none)
set cts_top_min_drivers 0
# The same for the ring tree, whose top groups drive its leaves directly
# (empty: cts_top_min_drivers)
set cts_ring_min_drivers ""
# Top groups whose centre lies further than the first figure from the root
# buffers are split to at most the second, in um (empty: none)
set cts_far_split {}
# Clocks whose root and top tree nets get a non-default rule, and its
# spacing and width, in microns or *N times the layer's own
set cts_ndr_clocks {}
set cts_ndr_spacing *2
set cts_ndr_width *1

# Clock limits
set insertion_limit 3.5
set skew_limit 0.6

# A build's own settings, such as a speed grade's, read last so that they
# take the place of the ones above
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
