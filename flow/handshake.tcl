# Layout settings of release 1.8's full slot, read after flow/config.tcl:
# those of release 1.5
source flow/low_power.tcl

# The ECO puts a delay buffer in front of the clock pin of the one register
# that came 0.607 ns before the latest clk_dsp register on sign-off's
# parasitics, against a skew limit of 0.6 ns. Every other clk_dsp register
# arrives at least 0.09 ns later than it (run r50).
set eco_clock_delays {
  u_burst_buffer.g_bank[1].g_phase[0].read_q[6]$_DFF_PP0_/CLK sky130_fd_sc_hd__clkbuf_1
}
