The 90 MHz grade: paths by class and closure
============================================

Release 1.2 lays out the RTL of release 1.1 again with clk_dsp at 11.111 ns
(constraints/grade90), from synthesis to GDS, on the die, pins and straps of
release 1.1. This record follows the grade from the first synthesis at the
new clock to the layout that ``make grade90-gds`` builds, class by class.

``scripts/path_classes.tcl`` times a placed or clock-tree stage at ss with
placement parasitics, in func mode and, for the crossings, in capture mode,
and gives for each class of clk_dsp path the worst setup slack, the number
of failing end points and the clock-to-output delay of the worst path's
start. The placed stage has ideal clocks and no timing repair; the
clock-tree stage has the tree and the repair of func mode. Capture mode is
repaired only from global routing on, so the crossing classes at the tree
stage are before repair.

Classes: cordic (u_freq_estimator.cordic_* to cordic_*), tracker
(u_phase_tracker to itself), TREADY and schedule inputs, stream outputs,
SRAM read (macro dout to the read flops), the two capture crossings between
clk_smp and clk_dsp, and every clk_dsp path.

The attempts
------------

A0
  The 1.1 RTL synthesized at 11.111 ns with the release's own synthesis
  settings, and placed with the release's flow. The die came from the
  utilization target, 2986.32 x 2390.88 um, 1.84 um wider and 2.72 um taller
  than 1.1's; the macros stood where they stand in 1.1.
A1
  As A0, with enable flops (edfxtp) left out of synthesis. An enable then
  becomes a mux ahead of a plain flop, whose scan twin is sdfxtp, in place
  of sedfxtp, whose scan mux and enable mux sit between clock and output.
A2
  As A1, with synthesis building for a late derate of 1.10, 5% above the
  layout's, as room for what placement and the tree add
  (constraints/grade90/synth.sdc). A2 was routed: +0.617 ns setup at ss and
  +0.126 ns hold at ff after the final stage, on the flow's extraction.
A3
  A2 on 1.1's die. The clk_smp tree then reached 3.546 ns of insertion and
  0.635 ns of skew at ss, over both limits: one tree buffer drove 25 bottom
  buffers over 2 mm of wire (0.922 ns). Of four settings tried at the tree
  stage from the same placement, twelve roots in place of eight gave 3.448
  and 3.341 ns of insertion with 0.466 and 0.370 ns of spread; a top span
  of 700 um gave 3.701 ns on clk_dsp, smaller bottom groups 3.581 ns on
  clk_smp, and both together 3.609 ns on clk_dsp.
A4, the grade
  A3 with twelve clock roots and the pins drawn from 1.1's abstract to the
  database unit. The pin placer had placed the pins by the grade's own
  netlist (105 pins away from 1.1's), and place_pin rounded the pin sizes,
  which left 82 off-grid markers at the south edge. This is the layout of
  release 1.2.

Setup slack by class
--------------------

ns at ss; failing end points in brackets; start flop and its clock to
output for the core classes.

.. list-table::
   :header-rows: 1

   * - Class
     - A0 placed
     - A0 tree
     - A1 placed
     - A1 tree
     - A2 placed
     - A2 tree
     - A4 placed
     - A4 tree
   * - cordic
     - +0.005, sedfxtp_1 0.942
     - +0.324, sedfxtp_1 1.157
     - +0.444, sdfxtp_2 0.787
     - +0.683, sdfxtp_2 0.862
     - +0.307, sdfxtp_1 1.181
     - +0.776, sdfxtp_2 0.708
     - -0.115 (2), sdfxtp_1 0.874
     - +0.600, sdfxtp_2 0.815
   * - tracker
     - +0.228, sedfxtp_1 0.795
     - +0.415, sdfxtp_2 1.050
     - -0.273 (8), sdfrtp_1 0.707
     - +0.550, sdfrtp_1 0.848
     - +0.104, sdfxtp_2 0.910
     - +0.655, sdfxtp_2 0.840
     - +0.492, sdfxtp_1 1.094
     - +0.637, sdfxtp_2 0.814
   * - TREADY in
     - -0.404 (4)
     - +0.932
     - +0.249
     - +0.995
     - -0.116 (3)
     - +1.024
     - -0.004 (1)
     - +1.046
   * - schedule in
     - +1.671
     - +1.595
     - +2.220
     - +2.070
     - +1.805
     - +2.125
     - +1.831
     - +1.737
   * - stream out
     - +1.430
     - +1.309
     - +1.641
     - +1.345
     - +1.542
     - +1.407
     - +1.379
     - +1.316
   * - SRAM read, full cycle
     - +2.259
     - +2.432
     - +2.401
     - +2.299
     - +2.217
     - +2.463
     - +2.195
     - +2.471
   * - clk_smp to clk_dsp, capture
     - +2.507
     - +3.031
     - +2.761
     - +3.355
     - +2.683
     - +3.345
     - +3.294
     - +2.948
   * - clk_dsp to clk_smp, capture
     - -1.761 (12)
     - -1.110 (8)
     - -0.467 (4)
     - -0.267 (2)
     - +0.038
     - -0.331 (1)
     - -0.962 (10)
     - -0.567 (3)
   * - every clk_dsp path
     - -0.404 (4)
     - +0.288
     - -0.273 (9)
     - +0.550
     - -0.978 (6)
     - +0.655
     - -0.264 (4)
     - +0.600

Cells after synthesis: A0 37,037, A1 38,152, A2 and A4 38,087, against
36,476 for release 1.1's RTL at 12.5 ns (results.rpt of each synthesis).

What the classes show
---------------------

- The core classes start at enable flops in A0: the cordic stage starts at
  sedfxtp_1 with 0.94 ns of clock to output at placement and 1.16 ns after
  the tree, and the tracker's worst path at placement starts at sedfxtp_1.
  Without enable flops (A1) the cordic class starts at sdfxtp_2 with 0.79
  to 0.86 ns and gains 0.36 ns at the tree stage. Synthesis for a higher late derate (A2) gains another 0.09 ns on
  the cordic class and 0.11 ns on the tracker, for 65 cells fewer than A1.
- A0 already meets 11.111 ns after the tree, unlike the 80 MHz layout timed
  at 11.111 ns (cordic -0.39 ns, tracker -0.26 ns), because synthesis at
  the faster clock builds faster logic (561 cells more than at 12.5 ns).
- The TREADY input is the class that fails at placement in A0 and A2, with
  ideal clocks and no repair; after the tree it has +0.9 to +1.0 ns.
- The capture crossing from clk_dsp to clk_smp (ring node to smp_regs, whose
  bound is the 11.111 ns period) fails at the tree stage in every attempt
  because the tree stage repairs func mode only. Global routing repairs
  every mode, and the final stage leaves capture with the same worst slack
  as func.
- No class needed useful skew. Neighbouring cordic stages have no slack to
  lend each other, and the tracker path lies in the four-cycle loop; the
  fixes were all in synthesis mapping and in the tree's root count, which
  keeps the tree balanced.

The grade's layout
------------------

``make grade90-gds`` builds A4 from the committed files. The flow's own
extraction after the final stage gives +0.750 ns of setup at ss and
+0.103 ns of hold at ff. The ECO stage found one slew miss at an SRAM data
pin (din0[9] of bank 1, phase 1, 1.80 ns against 1.5 ns): its first round
put a buffer at the pin end and left 1.87 ns at that buffer's input; the
second round, on the first round's extraction, cleared it, with 5 cells
added, 3 resized and 14 nets rerouted, and no router or antenna violation.
The grade's sign-off (runs/r24_grade90_signoff.rst) reads +0.914557 ns of
setup at ss and +0.100416 ns of hold at ff.

.. list-table::
   :header-rows: 1

   * - Figure, ss unless named
     - A2 (utilization die)
     - A4, the grade
   * - Setup after the final stage, flow's extraction
     - +0.617 ns
     - +0.750 ns
   * - Hold at ff after the final stage
     - +0.126 ns
     - +0.103 ns
   * - clk_dsp insertion and skew, tree stage estimate
     - 3.366 ns, 0.459 ns
     - 3.465 ns, 0.492 ns
   * - clk_smp insertion and skew, tree stage estimate
     - 3.340 ns, 0.398 ns
     - 3.460 ns, 0.432 ns
   * - Pins against release 1.1's abstract
     - by the pin placer, 105 moved
     - 121 the same

