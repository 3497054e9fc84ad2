# Layout settings of the compact derivative, read after flow/config.tcl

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

# The ECO puts a buffer in front of the clock pin of the earliest clk_dsp
# register, u_phase_tracker.soft_q[0], which a clock gate copy drives alone:
# on sign-off's parasitics it came 25 ps before the next register and set
# the skew at 0.604 ns against 0.6 ns. No size of the gate copy makes it
# later (runs/r29_compact_signoff.rst).
set eco_clock_delays {u_phase_tracker.soft_q[0]$_DFFE_PP0P_/CLK sky130_fd_sc_hd__clkbuf_1}
