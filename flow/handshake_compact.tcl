# Layout settings of release 1.8's compact derivative made again from
# synthesis, read after flow/config.tcl: those of release 1.6's compact
# derivative, without the clock delays and the metal patch of its ECO stage,
# which name tree buffers and a wire of that layout. The released compact
# derivative is an ECO on release 1.7's (handshake/eco.tcl); these settings
# are out of the build and build with make handshake-compact-* at commit
# 35f7889.
source flow/low_power_compact.tcl
set eco_metal_patches {}

# With release 1.6's tree the estimator's top group, 936 um wide and 830 um
# from the controller, put 0.427 pF on its tree buffer, and its latest
# register came at 3.687 ns on sign-off's parasitics, with four balanced
# branches above 3.5 ns as well. Groups further than 800 um are split to
# 900 um, and clk_dsp is balanced 0.3 ns under its latest branch, as in the
# other two slots (runs/r50_handshake_layout.rst, trial R).
set cts_far_split {800.0 900.0}
set cts_balance_margin {clk_dsp 0.3 clk_smp 0.0 clk_ring 0.0}

# Sign-off read +0.002 ns of hold at ff from smp_i[0] to its input flop,
# where the flow's own extraction read 0.044 ns more
set eco_hold_margin 0.08

# The ECO puts a delay buffer in front of the leaf drivers of the 49
# clk_dsp registers that came more than 0.58 ns before the latest one on
# sign-off's parasitics, against a skew limit of 0.6 ns
set eco_clock_delays {
  clk_dsp_leaf_94503/A sky130_fd_sc_hd__clkbuf_4
  clk_dsp_leaf_24496/A sky130_fd_sc_hd__clkbuf_4
  clk_dsp_leaf_124506/A sky130_fd_sc_hd__clkbuf_4
  clk_dsp_leaf_204514/A sky130_fd_sc_hd__clkbuf_4
  u_dsp_regs.g_pattern[6].u_word_gate.u_cell/CLK sky130_fd_sc_hd__clkbuf_4
  u_dsp_regs.g_pattern[7].u_word_gate.u_cell/CLK sky130_fd_sc_hd__clkbuf_4
  u_dsp_regs.g_pattern[11].u_word_gate.u_cell/CLK sky130_fd_sc_hd__clkbuf_4
}
