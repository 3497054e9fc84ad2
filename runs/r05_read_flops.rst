Read flops fixed at the macros
==============================

The placement of r02 left only 21 of the 224 SRAM read flops within 50 um of
their macro's dout0 pins (median 100 to 820 um, depending on the macro),
because nothing held them and the timing-driven placer drew them toward their
loads. The half-cycle read paths still met timing there, but the plan puts
each flop beside its pins.

A trial in a copy of the flow placed every read flop 4 um outside its macro,
beside its dout0 pin, and fixed it before timing-driven placement. Through
the clock tree it gave:

.. list-table::
   :header-rows: 1

   * - Figure (ss)
     - Flops free
     - Flops fixed
   * - Read flops within 50 um of dout0
     - 21 of 224
     - 224 of 224 (at most 31 um)
   * - clk_dsp insertion delay
     - 3.780 ns
     - 3.639 ns
   * - clk_smp insertion delay
     - 3.336 ns
     - 3.471 ns
   * - Setup slack after repair, clk_dsp
     - +1.223 ns
     - +0.437 ns

Global routing of the full layout then failed (GRT-0116). Overflow stayed at
2,588 tracks on 2,571 gcell edges after the last rip-up pass, and the
tightest area, (1283.4, 786.6) to (1311.0, 814.2) um, was at 264% of what
detailed routing can fill. The congestion report lists horizontal overflow
of four tracks a gcell in a column at x = 1173 to 1180 um and around
x = 1330 to 1373 um, y = 786 to 862 um, which is the gap between the two
macros of bank 0's east column and the top of its channel. The fixed flops
sit in the 60 um gaps between the stacked macros, where the bits of the
upper macro and its neighbour cross on the same rows as the stack's
address, write and clock wiring.

The change was taken back. The read flops stay where the placer puts them,
which meets the half-cycle read timing at sign-off, and the 50 um rule is
listed as open. Placing the flops inside the channel, south of each macro's
lower edge, with a soft blockage that keeps other cells out of the gaps, is
the next attempt.

The same rebuild carried a floorplan fix that was kept: rows that touch the
keep-out now stop one site short of it, because the met1 rails run 0.1 um
past a row's last site and put 289 rail shapes inside the keep-out, which
the floorplan check reported at placement.

Floorplan variant for the clk_dsp reach
---------------------------------------

The read-flop trial ran inside a floorplan variant meant to shorten the
clk_dsp reach: the 50 east pins packed at a 3 um pitch, so that the
estimator's store and the back end sit 160 um lower, nearer the clk_dsp pin.
Through the clock tree it compared with the frozen floorplan as follows:

.. list-table::
   :header-rows: 1

   * - Figure (ss, 5% derate)
     - Frozen floorplan
     - Variant
   * - clk_dsp insertion / spread
     - 3.780 / 0.422 ns
     - 3.821 / 0.431 ns
   * - clk_smp insertion / spread
     - 3.336 / 0.368 ns
     - 3.355 / 0.393 ns
   * - clk_dsp sinks beyond 1.3 / 1.5 / 1.7 mm
     - 1143 / 660 / 249
     - 920 / 643 / 167

The variant did not help, because the tree balances every group to its
slowest one, and the slowest groups lie inside the buffer stack (bank 0's
channel and the gap between the banks) in both. The clk_dsp pin must stay
in the 60 um gap between the banks, so every sink outside the stack is at
least 1018 um from it in x, and the stack cannot rise, its top being 18 um
from the lane under the keep-out. The frozen floorplan was kept.
