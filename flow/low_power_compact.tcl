# Layout settings of release 1.6's compact derivative, release 1.5's
# function in the slot of release 1.4, read after flow/config.tcl. Outline,
# keep-out, floorplan and clock tree are release 1.4's (flow/compact_b.tcl).

# Outline: the largest die on the site and row grid at 1.25:1 within three
# quarters of the release 1.0 area (7,127,416 um2): 5574 sites by 752 rows
# inside the margins, 2584.28 x 2067.20 um
set fixed_die_width 2584.28
set fixed_die_height 2067.2
set die_area_limit 5345562

# The keep-out of release 1.0 as its abstract draws it, 746.12 x 796.96 um,
# because the process monitor and its sense lines do not shrink
set keepout_sites 1622
set keepout_rows 293

# Utilization follows from the outline: 2.90 mm2 of cells and macros in the
# 4.67 mm2 of core outside the keep-out
set target_utilization 0.62

# Banks in rows: a 140 um read channel between rows A and B, a 100 um one
# under row C, which holds the read flops of two macros only, and 60 um under
# the store. The lane west of rows A and B and the gaps between their banks,
# 45, 90 and 60 um from the west, carry the nets between the channels.
set macro_script macros_rows.tcl
set south_strip 15.0
set channel_width 200.0
set upper_channel_width 100.0
set store_channel_width 60.0
set row_west_lane 45.0
set bank_gaps {90.0 60.0}
set row_c_gap 40.0
set back_end_width 300.0

# Units of the sample domain that the front end region holds
set front_end_pattern {^u_(smp_input|nco_mixer|resampler|burst_timer|smp_regs|occ_smp|reset_sync_smp)[./]}

# Twelve clock roots, as in the 90 MHz grade, so that no top group reaches
# across the rows
set cts_root_count 12

# Room for ties between row C and the keep-out, whose 15 um lane overflowed
set row_c_east_lane 30.0

# Width of the soft blockages that hold logic within the clk_dsp reach
set reach_step 50.0

# The ring tree. In capture the ring registers hang below the clk_dsp tree
# through the ring clock mux's test input. With the mux by the clk_ring pin,
# 670 um west of the clk_dsp controller, and its input joined to a clk_dsp
# root, the ring registers came 0.42 ns after the latest clk_dsp register
# (4.101 ns of insertion and 0.991 ns of skew in capture). The mux stands
# beside the controller instead, its test input joins the controller's mux
# output, one root stage earlier, and the ring tree is balanced as the core
# trees are (runs/r28_compact_floorplan.rst, C15).
set cts_ring_mux_place occ
set cts_ring_join_at_mux 1
set cts_ring_balance 1
set cts_balance_margin {clk_dsp 0.1 clk_smp 0.0 clk_ring 0.0}

# The clk_dsp controller's mux drove 21 root buffers and the ring clock
# mux, 0.174 pF, in 0.671 ns at ss, against 14 loads and 0.537 ns in release
# 1.0; six of the roots served top groups of one to eight leaf drivers,
# which the top span split off. Such small groups join the nearest group
# that stays within the top span, which leaves 14 roots (attempt A1).
set cts_top_min_drivers 20

# The latest group's tree buffer drove 0.352 pF along the lower channel to
# nine bottom buffers. Each top group is cut in four parts, not six, before
# the bottom groups are formed, so that its tree buffer drives fewer nets
# (attempt A2).
set cts_fanouts {4}

# More than half the capacitance of the longest clk_dsp nets, the root and
# top tree nets, was coupling to neighbouring wires. These nets are routed
# at twice the layers' spacing (attempt A3).
set cts_ndr_clocks clk_dsp
set cts_ndr_spacing *2
set cts_ndr_width *1

# Top groups whose centre lies more than 1300 um from the controller are
# split to at most 700 um. With 1.5's netlist the estimator's top group
# north of the banks took 39 leaf drivers over 995 um, and its tree buffer
# at the group's centre drove 0.213 pF at the end of a 1.9 mm trunk: the
# latest clk_dsp register at 3.503 ns on sign-off's parasitics
# (runs/r39_low_power_16_layout.rst).
set cts_far_split {1300.0 700.0}

# The ring tree's top groups drive its leaf drivers directly, so small ones
# are not merged: merged into two groups of 5 and 23, the ring registers came
# at 3.533 ns in capture, later than every clk_dsp register.
set cts_ring_min_drivers 0

# The ECO puts a delay buffer in front of the top tree buffers of the two
# earliest clk_dsp branches, both in the east of the lower rows. Their
# trunks come out of routing faster than the tree stage estimates them (the
# easternmost by 0.35 ns), so the balancing leaves their registers 0.55 to
# 0.58 ns before the latest one.
set eco_clock_delays {
  clk_dsp_tree_124608/A sky130_fd_sc_hd__clkbuf_4
  clk_dsp_tree_84560/A sky130_fd_sc_hd__clkbuf_4
}

# The pins of release 1.4's abstract, each on its layer and rectangle,
# because a new netlist otherwise moves them
set pin_reference views/1.4/milnthorpe_demod.lef

# Each SRAM's port-0 clock comes from a clock gate in its wrapper and its
# port-1 clock is tied low in the RTL, as in release 1.5
set cts_port1_clocks rtl

# The npc notch of an and2_0 placed mirrored in x lies on its east side.
# Sign-off's DRC found npc.2 there twice: an o21ai that the ECO's hold
# repair resized against one, and a decap that the fill put against another
# (runs/r40_low_power_16_signoff.rst). Legalization keeps a site free on
# both sides of each and2_0, and the spacer goes on the notch's side.
set npc_notch_mirrored 1

# A met3 patch fills a hole of 0.10 um2 that the router left enclosed in the
# wires of one net, under the kit's minimum of 0.2 um2 (m3.7), which sign-off's
# DRC found (runs/r40_low_power_16_signoff.rst)
set eco_metal_patches {
  {met3 {u_phase_tracker.imaginary_part\[5\]} 2018.40 508.48 2018.74 508.79}
}

