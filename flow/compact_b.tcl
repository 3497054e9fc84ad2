# Layout settings of release 1.4, the compact derivative laid out again with
# its clk_dsp tree rebuilt, read after flow/config.tcl. The outline, keep-out,
# floorplan, pins and grid are release 1.3's (flow/compact.tcl); the clock
# tree settings at the end differ, each for a cause that the stage-by-stage
# breakdown of 1.3's latest clk_dsp path names (runs/r31_compact_b_clock.rst).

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

# No delay buffer in front of a clock pin: with the latest branch 0.3 ns
# earlier, the earliest register lies within the skew limit without one.
set eco_clock_delays {}
