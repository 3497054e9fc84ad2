# Layout settings of release 1.6's 90 MHz grade, release 1.5's function in
# the slot of release 1.2, read after flow/config.tcl

# The die of release 1.1, as release 1.2 has it
set fixed_die_width 2984.48

# Twelve clock roots, as in release 1.2 (runs/r23_grade90_closure.rst)
set cts_root_count 12

# The pins of release 1.1's abstract, each on its layer and rectangle
set pin_reference views/1.1/milnthorpe_demod.lef

# Each SRAM's port-0 clock comes from a clock gate in its wrapper and its
# port-1 clock is tied low in the RTL, as in release 1.5
set cts_port1_clocks rtl

# Balanced clk_dsp branches aimed 0.3 ns under the latest branch, as in
# release 1.5. At 0.1 ns the latest clk_dsp register of the first routed
# layout sat behind a delay buffer of a balanced branch, at 3.625 ns on the
# flow's extraction against 3.531 ns for the latest unbalanced branch, with
# a spread of 0.711 ns; at 0.3 ns they read 3.413 and 0.555 ns
# (runs/r39_low_power_16_layout.rst).
set cts_balance_margin {clk_dsp 0.3 clk_smp 0.0}

# The ECO puts a delay buffer in front of the top tree buffers of the two
# earliest clk_dsp branches. On sign-off's parasitics their registers came
# 0.54 and 0.49 ns before the latest clk_dsp register and 0.61 ns before the
# latest ring register in capture, against a skew limit of 0.6 ns: the
# trunks of those branches come out of routing faster than the tree stage
# estimates them, and the balancing there aims below the latest branch.
set eco_clock_delays {
  clk_dsp_tree_04791/A sky130_fd_sc_hd__clkbuf_4
  clk_dsp_tree_164930/A sky130_fd_sc_hd__clkbuf_4
}
