Timing reports against sign-off on release 1.5
==============================================

Release 1.5's record (r36) gave the hold of scan_in[4] into the ring node's
chain in shift at ff as +0.002 ns in the project's worst-path report, and
said that sign-off read +0.290 ns for the same path. This run compares the
two path by path on the same layout (build/low_power/flow/7_eco) and the
same parasitics (sign-off's extraction of r36), finds the cause and corrects
the reports of every layout.

What sign-off reads
-------------------

Sign-off's own report (timing/shift/ff_n40C_1v95/hold.rpt of r36) gives
scan_in[4] into ``u_ring_node.stage_data[3][2]/SCD`` at +0.040 ns, which is
its least hold slack in shift. The +0.290 ns of r36 was a misreading: slacks
near 0.29 ns stand in that run only on register paths in capture at ff. The
two reports therefore differed by 38 ps on this path, not by 288 ps.

Cause
-----

The shift constraints give scan_in its input delay from the clock pin of
the register whose scan_clk arrival lies nearest the mean of the built tree
(``-reference_pin``). ``load_final`` in scripts/report_common.tcl read the
constraints before the parasitics, so the arrivals had no wire delay when
that register was chosen, and the report took another register than
sign-off did:

.. list-table::
   :header-rows: 1

   * - At ff, ns
     - Report before
     - Sign-off
   * - Reference pin
     - u_resampler...word[0]/CLK
     - u_dsp_regs.pattern_word[13][29]/CLK
   * - Reference arrival
     - 1.037
     - 1.075
   * - Port, input buffer and wire
     - 0.159
     - 0.159
   * - Clock at the capture flop
     - 1.260
     - 1.260
   * - Slack
     - +0.002
     - +0.040

Everything else agrees: the ff library, the derates of
constraints/common.tcl, the propagated clocks, the hold uncertainty and the
library hold. The reports now read the parasitics, then the constraints,
then the parasitics again, as sign-off does.

After
-----

``make low-power-reports`` on the same layout and parasitics
(runs/r41_worst_paths_1.5.txt). Worst slack of each mode and check, ns:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Sign-off (r36)
     - Report before
     - Report after
   * - func ss setup
     - 0.569
     - 0.570
     - 0.570
   * - shift ss hold
     - 0.329
     - 0.483
     - 0.333
   * - capture ss hold
     - 0.425
     - 0.459
     - 0.429
   * - func tt setup
     - 3.655
     - 3.520
     - 3.655
   * - func ff hold
     - 0.072
     - 0.081
     - 0.073
   * - shift ff hold
     - 0.040
     - 0.002
     - 0.041
   * - capture ff hold
     - 0.072
     - 0.028
     - 0.073
   * - capture ff setup
     - 4.585
     - 4.644
     - 4.586

All 18 figures of the three modes at three corners now lie within 4 ps of
sign-off's; seven of them differed by 29 to 154 ps before. The residue comes
from the helper that picks the reference register, which can take a
neighbour within a few ps of the mean.

The port report shares the loading. Its input figures now match sign-off's
within 3 ps (m_axis_tready +1.223 ns setup, the samples +0.073 ns hold). Its
output figures did not move with the fix and still read about 0.195 ns below
sign-off's (m_axis_tdata[19] +2.084 ns against +2.279 ns). For an output
delay with a reference pin, the place-and-route tool's timer takes the
pin's early arrival and credits the common path; OpenROAD's timer, given the
same script, gives sign-off's figure. The project's output figures are
therefore pessimistic by that much, which is listed as open. The read-flop,
SRAM gate and SRAM pin reports came out as committed.

``make test-worst-paths`` still fails without a layout, without the shift
constraints and on an excerpt without shift, as it must.
