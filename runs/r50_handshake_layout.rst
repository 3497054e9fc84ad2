Layouts of release 1.8
======================

Release 1.8 is release 1.7's function with the handshake mend
(handshake/rtl.patch), synthesized at release 1.7's two constraint sets and
laid out again from the floorplan in the three slots of release 1.7. The
layouts started from the settings of the layouts that 1.7 was built on:
flow/low_power.tcl for the full slot, flow/low_power_90.tcl for the grade and
flow/low_power_compact.tcl for the compact derivative. r50 ran each layout
with four threads and judged the clock trees on sign-off's parasitics with
the project's clock report, before any whole sign-off run.

Synthesis
---------

The mend adds four registers (the three bits of the words counter and the
passed flag) and the stream-busy term, and takes the reset off the 166 flops
that hold handshake data. Synthesis gives 36,498 cells and 7,222 registers
at the full slot's constraints, which the compact derivative shares, against
36,515 and 7,218 for release 1.7, and 38,018 cells at the grade's. Reset
flops fall from 5,083 to 4,920 and flops without a reset rise from 2,129 to
2,296.

First layouts
-------------

All three routed with no overflow and no router or antenna violation. On
sign-off's parasitics (``signoff run --only clocks,slack``, then ``make
clock-report`` on its parasitics):

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup, ss (ns)
     - Hold, ff (ns)
     - clk_dsp insertion, skew (ns)
     - Verdict
   * - full
     - +0.719
     - +0.034 (shift)
     - 3.367, 0.607
     - skew over 0.6 ns
   * - grade
     - +0.307
     - +0.102
     - 3.414, 0.590
     - pass
   * - compact
     - +0.907
     - +0.002 (smp_i[0] input)
     - 3.687, 0.577
     - insertion over 3.5 ns

The grade's first run stopped in the ECO stage, because release 1.6's
settings name two tree buffers of that layout for its clock delays
(``eco: clock pin clk_dsp_tree_124608/A to delay is not in the layout``; the
compact derivative's settings name them too, with a metal patch on a wire of
that layout). flow/handshake_90.tcl and flow/handshake_compact.tcl source
release 1.6's files and clear both lists. The grade then repaired five slew
violations in its ECO stage and met every clock target.

Full slot: skew
---------------

Only one clk_dsp register of the full slot arrived below 2.85 ns:
``u_burst_buffer.g_bank[1].g_phase[0].read_q[6]`` at 2.760 ns, on a leaf
buffer of its own branch, against the latest at 3.367 ns. flow/handshake.tcl
has the ECO stage put a clkbuf_1 in front of its clock pin (``eco:
u_burst_buffer.g_bank[1].g_phase[0].read_q[6]$_DFF_PP0_/CLK behind
eco_clock_delay6801``). The rebuilt layout is the same as the first up to the
ECO stage, which added that one cell and routed two nets again. Its clock
report on sign-off's parasitics of r52: clk_dsp 3.367 ns, skew 0.517 ns.

Compact derivative: insertion delay
-----------------------------------

The clock path breakdown of the latest register on sign-off's parasitics
(scripts/clock_path_breakdown.tcl) put the delay in the tree buffer of the
estimator's top group, which drove 15 bottom buffers over a span of 936 um
(0.427 pF, 0.735 ns and 0.112 ns of wire), and in the next stage behind its
slow edge (0.598 ns). Release 1.6's compact derivative, on 1.5's netlist, had
the same group's tree buffer at 0.354 pF and its latest register at 3.479 ns.
Of the fourteen root branches, six came out above 3.5 ns: two without delay
buffers (the estimator's at 3.687 ns and the west group's at 3.586 ns) and
four balanced ones, whose delay buffers had been sized against the tree
stage's estimate of 3.718 ns for the latest branch.

Each idea was judged at the tree stage's estimate, then at the global
route's, and the promising ones on sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against the first layout
     - Tree stage (ns)
     - Sign-off, insertion and skew (ns)
   * - first
     - none
     - 3.718
     - 3.687, 0.577
   * - A
     - groups beyond 800 um split to 700 um (29 roots)
     - 3.998
     - not routed
   * - B
     - top span 700 um
     - 3.752
     - not routed
   * - C
     - groups beyond 800 um split to 900 um
     - 3.634
     - global route 3.573
   * - G
     - 14 leaf drivers a bottom buffer
     - 3.682
     - not routed
   * - H
     - C with 14 leaf drivers a bottom buffer
     - 3.707
     - stopped after the tree stage
   * - L, M
     - 14 and 16 roots
     - 3.669, 3.701
     - not routed
   * - N
     - groups beyond 800 um split to 850 um
     - 3.649
     - not routed
   * - O
     - N with 8 leaf drivers a bottom buffer
     - 3.690
     - not routed
   * - P
     - C, balanced 0.3 ns under the latest branch
     - 3.634
     - global route 3.640
   * - Q
     - C, balanced 0.2 ns under the latest branch
     - 3.634
     - global route 3.638
   * - R
     - C, balanced 0.3 ns under the latest branch, hold margin 0.08 ns
     - 3.634
     - 3.556, 0.622
   * - S
     - N with R's balance and hold margin
     - 3.649
     - 3.704, 0.804
   * - T
     - R with 14 leaf drivers a bottom buffer
     - 3.707
     - routed, not extracted
   * - U
     - R with bottom groups of 600 um
     - 3.634
     - 3.575, 0.638
   * - V
     - U with 14 leaf drivers a bottom buffer
     - 3.675
     - 3.612, 0.670
   * - W
     - R, and groups beyond 1200 um split to 800 um first (18 roots)
     - 3.645
     - 3.551, 0.602
   * - X
     - W with the first split to 750 um
     - 3.808
     - routed, not extracted
   * - Y
     - W with top groups of at least 30 leaf drivers
     - 3.619
     - 3.663, 0.804
   * - Z
     - W with each top group cut in two parts, not four
     - 3.645
     - 3.575, 0.675

Trials W, Y and Z split groups by two rules, which flow/cts.tcl does not
take; they ran a copy of it outside the repository. The tree stage's
estimate did not rank the trials as sign-off's parasitics did: its best (Y)
came out worst but one.

Splitting the estimator's group and balancing 0.3 ns under the latest
branch (R) brought the four balanced branches under 3.4 ns and the
estimator's under 3.5 ns. Two unbalanced branches stay above: the west group
at 3.556 ns, whose tree buffer drives 0.397 pF over 1,709 um, and the
northern group of the estimator's store at 3.542 ns, behind a trunk of
0.353 pF. Every further split added roots to the controller's mux, whose
delay rose from 0.556 ns with 15 loads to 0.602 ns with 18, and moved the
latest branch elsewhere. flow/handshake_compact.tcl takes R, whose
earliest 49 registers, 0.58 to 0.62 ns before the latest one, sit on four
leaf buffers and three pattern-word gates; the ECO stage puts a clkbuf_4 in
front of each. Rebuilt in build/ with these settings, the layout gave trial
R's tree stage exactly (3.634 ns, 30 delay buffers); the ECO stage added the
seven delays and 100 cells of its repairs at the 0.08 ns hold margin, and resized 14 cells (``eco: 107 cells
added, 14 resized, 211 nets rerouted``). On sign-off's parasitics of r52::

    func    ss_100C_1v60  clk_dsp   3248 sinks, insertion min 2.967, mean 3.189, max 3.556 ns (limit 3.5), skew 0.589 ns (limit 0.6)
    clock: 19 passed, 2 open, 0 failed

The clk_dsp insertion delay of the compact derivative stays above 3.5 ns and
stands in signoff/pending; its skew now passes.

